# Lane partition settings

set top_module jre_lane
set level_name lane

# Take every RTL file but the simulation models of the SRAM wrappers
set rtl_files [lsort [glob -nocomplain rtl/common/*.sv rtl/lane/*.sv]]
set rtl_files [lsearch -all -inline -not -glob $rtl_files *_model.sv]
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
}

set macros {fakeram7_256x34 fakeregfile_128x64}
set hard_blocks {}
set inner_macros {}

set clock_period_ps 1066
set clock_gate_min_flops 4

# Scan chains on scan_in and scan_out, all on clk
set scan_chains {clk {0 1 2 3}}

set max_layer M6
set async_ports {}
