# Timing report at SS after placement

source flow/lib/common.tcl

read_db $out_dir/place.odb
read_libs SS
read_constraints func
source $platform_dir/setRC.tcl
source flow/$block_name/clock.tcl
estimate_parasitics -placement

file mkdir $out_dir/reports
set report $out_dir/reports/place_timing.txt
set channel [open $report w]
puts $channel "Timing after global placement, SS corner, func mode, placement parasitics"
close $channel

report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
check_setup -verbose >> $report

# Summary lines for the run table
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {![$master isBlock] && ![string match TAPCELL* $name]} {
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
}
set summary [format "%s: wns %.1f ps, tns %.1f ps, hold %.1f ps, %d cells (%.1f%% SLVT), utilization %.1f%%" \
    $block_name [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] \
    $cells [expr {100.0 * $slvt / max(1, $cells)}] [expr {100.0 * $used / $core_area}]]
puts "report: $summary"
set channel [open $out_dir/reports/place_summary.txt w]
puts $channel $summary
close $channel

# Write a DEF for the layout picture
write_def $out_dir/place.def
