# Timing repair after the clock tree

source flow/lib/common.tcl

read_db $out_dir/cts.odb
read_corners {SS FF}
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
source flow/$block_name/clock.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock: func before repair, [slack_summary]"

# Buffer the test controls, which the func mode's case analysis hides from repair_design
set held [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held

# Repair setup at SS and hold at FF, then legalize
# Hold keeps 8 ps over its target, since a partition reads 4 to 6 ps worse in the top, and the SRAM inputs alone need about five buffers each.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "clock: func after repair, [slack_summary]"

set report $out_dir/reports/cts_timing.txt
set channel [open $report w]
puts $channel "Timing after the clock tree and repair, SS and FF corners, func mode, placement parasitics"
close $channel
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
report_clock_skew >> $report

guard_supply
save_stage cts
