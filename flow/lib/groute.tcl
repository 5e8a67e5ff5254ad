# Global route

source flow/lib/common.tcl
source flow/lib/edit.tcl

open_timed $out_dir/cts.odb func 0

# Route signals from M2 and the clock from M4, up to the level's top layer.
# Each layer keeps a quarter of its tracks in hand unless the level sets its
# own adjustments (groute_adjustments, layer range and fraction pairs).
if {[info exists groute_adjustments]} {
    foreach {layers fraction} $groute_adjustments {
        set_global_routing_layer_adjustment $layers $fraction
    }
} else {
    set_global_routing_layer_adjustment M2-$max_layer 0.25
}
file mkdir $out_dir/reports
global_route -guide_file $out_dir/route.guide -congestion_iterations 100 \
    -congestion_report_file $out_dir/reports/congestion.rpt -verbose
puts "route: global route done"

# Time on the routes, repair what they broke, and route the repairs
estimate_parasitics -global_routing
puts "route: global route, [slack_summary]"

# The level's clock plan on the global routes (the top's partition clock pins)
source flow/$block_name/clock.tcl
if {[llength [info procs after_global_route]]} {
    after_global_route
}

# Setup keeps 5 ps over its target unless the level asks for more, since the
# extracted lane read 0.1 ps worse than its global routes. Slew keeps 10% in
# hand for the detailed routes unless the level asks for more.
legalize_edit global {
    repair_design_free -slew_margin [expr {[info exists groute_slew_margin] ? $groute_slew_margin : 10}] -cap_margin 10
    repair_timing -setup -setup_margin [expr {[info exists groute_setup_margin] ? $groute_setup_margin : 5}] -repair_tns 100
    repair_timing -hold -hold_margin [expr {[info exists hold_margin] ? $hold_margin : 8}] -max_buffer_percent 40
} -congestion $out_dir/reports/congestion_repair.rpt
puts "route: global route after repair, [slack_summary]"

set report $out_dir/reports/groute_timing.txt
set channel [open $report w]
puts $channel "Timing at global route, SS and FF corners, func mode"
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
report_clock_skew >> $report

guard_supply
guard_sram_clock_gates
save_stage groute
