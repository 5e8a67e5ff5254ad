# Lane partition constraints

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64}]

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
#   Every port meets a top channel register one wire away. In func the outside
#   share is that register's clock-to-output or setup at SS, the channel wire
#   with one repeater and the spread between the top's and the partition's
#   clock arrival, 320 ps in all. That leaves 714 ps (67%) of the 1,066 ps
#   period, less uncertainty, inside the partition. In shift both sides take
#   40% of the 10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [dict get {func 320 shift 4000} $mode]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs -add_delay
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs] -add_delay
