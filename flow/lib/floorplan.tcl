# Floorplan stage

source flow/lib/common.tcl
source flow/lib/pins.tcl

read_db $out_dir/scan.odb
read_libs SS

# Measure the scan netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "floorplan: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cell_count $cell_area $macro_area]

# Snap a length to the placement grid
proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}
set site_width 0.054
set row_height 0.27

# Insert taps and end caps, keeping rows 2 um clear of every macro
proc insert_taps {} {
    global tap_cell
    tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2
}

source flow/$block_name/floorplan.tcl

# Report the plan
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
set placed_util [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
puts [format "floorplan: core %.2f x %.2f um, placed utilization %.1f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $placed_util]


set channel [open $out_dir/outline.tcl a]
puts $channel [format "set planned_util %.1f" $placed_util]
close $channel

save_stage floorplan
