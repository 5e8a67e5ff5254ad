# Policy partition settings

set top_module jre_policy
set level_name policy

# Take every RTL file but the simulation models of the SRAM wrappers
set rtl_files [lsort [glob -nocomplain rtl/common/*.sv rtl/policy/*.sv]]
set rtl_files [lsearch -all -inline -not -glob $rtl_files *_model.sv]
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
}

set macros {fakeram_256x128}
set hard_blocks {}
set inner_macros {}

set clock_period_ps 1066
set clock_gate_min_flops 4

# Scan chains on scan_in and scan_out, all on clk
set scan_chains {clk {0 1 2 3}}

set max_layer M6
set async_ports {}

# Hold repair margin at placement parasitics: the first routed run read 19 ps
# worse at FF than the repair's estimate (-11.0 ps against +8 ps)
set hold_margin 20
