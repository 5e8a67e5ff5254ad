# Engine top settings

set top_module jre_top
set level_name top

# Take the whole RTL; the partitions stay black boxes in synthesis
set rtl_files [lsort [glob -nocomplain rtl/common/*.sv rtl/lane/*.sv rtl/policy/*.sv rtl/top/*.sv]]
set rtl_files [lsearch -all -inline -not -glob $rtl_files *_model.sv]
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
}

set macros {}
set hard_blocks {jre_lane jre_policy}

# SRAMs inside the partitions, read only so that their wrappers parse
set inner_macros {fakeram7_256x34 fakeregfile_128x64 fakeram_256x128}

set clock_period_ps 1066

# Gate no clock at the top
#   Its only enable groups, the read word and the counters' holding
#   registers, spread over the die, and their gated branches ran 125 ps
#   (run 7a) and 440 ps (eighth placement) ahead of the register tree,
#   which the clock plan does not balance. They hold their value by a mux.
set clock_gate_min_flops 1000000

# Own chains: four on clk and one on apb_pclk
set scan_chains {clk {20 21 22 23} apb_pclk {24}}
set async_ports {rst_n apb_presetn}

set max_layer M7

# Cap repair's fanout at 16. The held APB address drives about 400 read-mux
# loads around the channels, and repair_design buffered that net as a chain
# of 25 repeaters (placement -78.1 ps at SS); with the cap it builds a tree.
set repair_fanout 16

# Free the test controls for repair_design at global route and after routing
# too, as after the clock tree. Under func mode's case analysis test_mode holds
# the reset bypass constant, and repair_design skipped its nets: rst_n and
# test_mode each reached 16 reset muxes across the die through one buffer, at
# 2.27 ns of slew on the extracted routes.
set free_test_controls 1

# Repair setup at global route to 40 ps, since the second floorplan pass read
# +5.1 ps there and -59.3 ps on its extracted routes
set groute_setup_margin 40

# Repair slew at global route to 20% under the limit, since with 10% the
# fifth pass left four pins at SS up to 352.6 ps against 320 ps on its
# extracted routes, each at the end of a long top wire
set groute_slew_margin 20

# Repair setup and slew on the global routes in two rounds of the clock
# plan's own, each on the routes of the one before, ahead of the stage's round
set groute_repair_rounds 2

# One round of routed repair, since each detailed route of the top takes
# about 20 minutes
set finish_rounds 1

# Repair hold at FF on the routes up to 6 ps (11 ps of margin), since
# sign-off picked another register near the mean clock arrival as the port
# budgets' reference and read the west slices' input paths 5.5 ps worse than
# the routed repair did (run 8c: -1.9 ps against +3.6 ps)
set finish_targets {SS 12 FF 6}

# Hold the ECO stage's slew reports to 310 ps, 3% under the limit, since
# sign-off read one data pin of run 8c at 322.7 ps against 320 ps where the
# stage found no violation
set eco_slew_limit 310

# Keep tracks in hand on M2 and M3 alone. With a quarter of every layer kept,
# the global router sent the clk port's net and the register tree root's
# first-level net out of the south channel on M7 over the policy (run 9a),
# and the top's registers ran 908 ps late on the global routes and spread
# 247 ps at SS. On a copy of run 9a's tree stage, 0.35 on M2 and M3 and none
# above gave 609 ps and -7.3 ps of setup before repair (0.1 on every layer:
# 618 ps, -11.8 ps; the quarter: 908 ps, -203.1 ps).
set groute_adjustments {M2-M3 0.35 M4-M7 0.0}
