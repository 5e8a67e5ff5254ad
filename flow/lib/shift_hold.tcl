# Hold repair in scan shift

source flow/lib/common.tcl

read_db $out_dir/cts.odb
read_corners {SS FF}
set ::clock_tree_built 1
read_constraints shift
source $platform_dir/setRC.tcl
source flow/$block_name/clock.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock: shift before repair, [slack_summary]"

# Repair hold on the chains, which only shift times
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "clock: shift after repair, [slack_summary]"

guard_supply
save_stage cts
