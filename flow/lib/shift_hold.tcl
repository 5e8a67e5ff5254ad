# Hold repair in scan shift

source flow/lib/common.tcl
source flow/lib/edit.tcl

open_timed $out_dir/cts.odb shift
estimate_parasitics -placement
puts "clock: shift before repair, [slack_summary]"

# Repair hold on the chains, which only shift times
legalize_edit placed {
    repair_timing -hold -hold_margin [expr {[info exists hold_margin] ? $hold_margin : 8}] -max_buffer_percent 40
}
puts "clock: shift after repair, [slack_summary]"

guard_supply
save_stage cts
