# Timing repair after the clock tree

source flow/lib/common.tcl
source flow/lib/edit.tcl

open_timed $out_dir/cts.odb func
estimate_parasitics -placement
puts "clock: func before repair, [slack_summary]"

# Buffer the test controls, which the func mode's case analysis hides from repair_design
set held [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held

# Repair setup at SS and hold at FF, then legalize
# Hold keeps a margin over its target (setup.tcl: hold_margin, 8 ps unless set),
# since a partition reads 4 to 6 ps worse in the top, and the SRAM inputs alone
# need about five buffers each. Slew and capacitance keep 10% in hand for the
# routed wire, since the policy's first routed run left one gate output at
# 23.91 fF against its 23.04 fF limit at FF after repair at placement.
set margin_of_hold [expr {[info exists hold_margin] ? $hold_margin : 8}]
legalize_edit placed {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 5 -repair_tns 100
    repair_timing -hold -hold_margin $margin_of_hold -max_buffer_percent 40
}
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
