# Engine top constraints

# Pick the mode: func or shift
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# Core clock
set core_period [dict get {func 1066 shift 10000} $mode]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 32 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Partition views
# A view's clock-to-output arcs hold the partition's late arrival, and its
# early arrivals are 0.830 to 0.892 of them at 10 fF, so early paths take 0.83 of an arc.
set partition_views [get_lib_cells -quiet {*/jre_lane */jre_policy}]
if {[llength $partition_views]} {
    set_timing_derate -early -cell_delay 0.83 $partition_views
}

# Test controls
if {$mode eq "func"} {
    # Scan and the reset bypass are off in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation keeps the reset synchronizers in the path
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Scan shift holds scan_en high for the whole pattern load
    set_case_analysis 1 [get_ports scan_en]
    # Test mode bypasses the reset synchronizers, so that the testers own reset
    set_case_analysis 1 [get_ports test_mode]
}

# Port electrical environment
if {![info exists ::sdc_driver]} {
    set ::sdc_driver BUFx4_ASAP7_75t_L
}
if {$::sdc_driver ne ""} {
    set_driving_cell -lib_cell $::sdc_driver -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Stream ports
set parser_budget [dict get {func 480 shift 4000} $mode]
set dma_budget [dict get {func 430 shift 4000} $mode]
set parser_in [get_ports {s*_axis_tdata* s*_axis_tkeep* s*_axis_tlast s*_axis_tvalid}]
set parser_out [get_ports s*_axis_tready]
set dma_in [get_ports m*_axis_tready]
set dma_out [get_ports {m*_axis_tdata* m*_axis_tkeep* m*_axis_tlast m*_axis_tvalid}]
set_input_delay {*}$core_outside -max $parser_budget $parser_in
set_input_delay {*}$core_outside -min 0 $parser_in -add_delay
set_output_delay {*}$core_outside -max $parser_budget $parser_out
set_output_delay {*}$core_outside -min 0 $parser_out -add_delay
set_input_delay {*}$core_outside -max $dma_budget $dma_in
set_input_delay {*}$core_outside -min 0 $dma_in -add_delay
set_output_delay {*}$core_outside -max $dma_budget $dma_out
set_output_delay {*}$core_outside -min 0 $dma_out -add_delay

# APB and interrupt
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in -add_delay
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out -add_delay

# Scan ports, 40% of the core period in func and of the shift period in shift
set scan_budget [dict get {func 426 shift 4000} $mode]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in] -add_delay
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out] -add_delay
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}] -add_delay

# APB scan chain
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[24]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[24]}] -add_delay
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[24]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[24]}] -add_delay

# Core reset
if {$mode eq "func"} {
    # rst_n is asserted asynchronously and enters only its two-flop synchronizer, so it is bounded to one core period and has no hold check.
    set_max_delay -ignore_clock_latency 1066 -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
} else {
    # In test mode the tester drives rst_n past the synchronizer, as an input timed to clk like the other test pins
    set_input_delay {*}$core_outside -max 4000 [get_ports rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n] -add_delay
}

# Clock crossings
# The APB handshake crosses through two-flop synchronizers, and its held data is read only after them. Each direction is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 1066 -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1066 -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# Held handshake data
# The request's address, data and rule row stay stable from before the request rises until the acknowledge, and the core reads them only after the request has passed its two-flop synchronizer, so they get two core periods.
set_max_delay -ignore_clock_latency 2132 -from [get_cells {u_apb_slave.req_addr* u_apb_slave.req_wdata* u_apb_slave.req_write* u_apb_slave.rule_data*}] -to [get_clocks clk]
# The acknowledge's read data and error are loaded at most three core cycles after the acknowledge rises (a counter read's word, below) and then stay stable until the request falls. The APB side reads them only after the acknowledge has passed its two-flop synchronizer, at least two apb_pclk periods (20 ns) after it rises, so they get two core periods beyond their load.
set_max_delay -ignore_clock_latency 2132 -from [get_cells {u_core_regs.ack_rdata* u_core_regs.ack_err*}] -to [get_clocks apb_pclk]

# Counter reads
# The holding register beside each lane's counters loads only in the cycle after a counter read's take, and the register block loads the read word and CNT_HIGH from it two cycles later. A take needs a new request edge, so none falls in between (tb/jre_count_read_checker.sv asserts it in every run of the bench). The path therefore has two core periods for setup, and its hold check stays at the launch edge.
set_multicycle_path -setup 2 -from [get_cells {u_core_regs.g_counters*.u_counters.held*}] -to [get_cells {u_core_regs.ack_rdata* u_core_regs.count_high*}]
set_multicycle_path -hold 1 -from [get_cells {u_core_regs.g_counters*.u_counters.held*}] -to [get_cells {u_core_regs.ack_rdata* u_core_regs.count_high*}]
