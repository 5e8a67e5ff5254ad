# Policy partition constraints

# Pick the mode: func or shift
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# Core clock
set period [dict get {func 1066 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have one typical view for every corner, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Test controls
if {$mode eq "func"} {
    # Scan is off in functional operation
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Scan shift holds scan_en high for the whole pattern load
    set_case_analysis 1 [get_ports scan_en]
}

# Port electrical environment
# Views are written with sdc_driver set to "", because the abstract's arcs must not include the driver.
if {![info exists ::sdc_driver]} {
    set ::sdc_driver BUFx4_ASAP7_75t_L
}
if {$::sdc_driver ne ""} {
    set_driving_cell -lib_cell $::sdc_driver -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
#   Every port meets the top's channel logic one wire away. Measured at the
#   placed top (SS, ideal clocks), its registers reach partition inputs after
#   98 to 146 ps (link registers), 256 ps (configuration) and 391 ps (stream
#   slice output mux), so inputs get 420 ps. Partition outputs feed up to
#   629 ps of top logic (status into the lane counters), so registered outputs
#   get 600 ps, which leaves 434 ps (41%) inside for their flops.
#   The scan ports keep 320 ps on each side, as in the lane, where they lie
#   on combinational paths, so that such a path has 40% of the period inside.
#   rst_n lies on no path to an output here (report_checks from rst_n to
#   all outputs finds none) and comes from the top's reset distribution flop
#   that stands beside the pin, a clock-to-output and a short wire away, so
#   it gets 200 ps; at 320 ps the first routed run missed setup by 31.9 ps
#   from rst_n into the bank arbiters. In shift every port takes 40% of the
#   10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reset_inputs [get_ports rst_n]
set through_inputs [get_ports {scan_en scan_in*}]
set through_outputs [get_ports {scan_out*}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $through_inputs $port] < 0 && [lsearch -exact $reset_inputs $port] < 0} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {[lsearch -exact $through_outputs $port] < 0} {
        lappend data_outputs $port
    }
}
set through_budget [dict get {func 320 shift 4000} $mode]
set reset_budget [dict get {func 200 shift 4000} $mode]
set input_budget [dict get {func 420 shift 4000} $mode]
set output_budget [dict get {func 600 shift 4000} $mode]
set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs -add_delay
set_input_delay {*}$outside -max $through_budget $through_inputs
set_input_delay {*}$outside -min 0 $through_inputs -add_delay
set_input_delay {*}$outside -max $reset_budget $reset_inputs
set_input_delay {*}$outside -min 0 $reset_inputs -add_delay
set_output_delay {*}$outside -max $output_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs -add_delay
set_output_delay {*}$outside -max $through_budget $through_outputs
set_output_delay {*}$outside -min 0 $through_outputs -add_delay
