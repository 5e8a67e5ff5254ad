# Global placement stage

source flow/lib/common.tcl
source flow/lib/stitch.tcl

read_db $out_dir/floorplan.odb
read_libs SS
apply_fault
read_constraints func

# Check the macros and the grid before spending time on placement
guard_macros
guard_supply 1

source $platform_dir/setRC.tcl
source flow/$block_name/clock.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Take out synthesis buffers before timing-driven placement
remove_buffers

# Place for timing at a density just above the design's own
set floor_density [gpl::get_global_placement_uniform_density -pad_left 1 -pad_right 1]
set density [expr {min(0.9, $floor_density + (1.0 - $floor_density) * 0.2 + 0.01)}]
puts [format "place: uniform density %.3f, target %.3f" $floor_density $density]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1 -skip_io

# Free the cells that the floorplan pinned for global placement
set pinned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr pinned
    }
}
puts "place: freed $pinned pinned cells"

# Stitch scan chains in placement order
stitch_chains $scan_chains $async_ports

# Buffer ports, then repair electrical limits and the worst setup paths
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# Legalize
detailed_placement -max_displacement {1000 400}
check_placement -verbose

# Connect the repair buffers' supply pins, then check the grid and the constraints on the stitched netlist
guard_supply
guard_constrained

estimate_parasitics -placement
report_worst_slack -max
report_design_area
save_stage place
