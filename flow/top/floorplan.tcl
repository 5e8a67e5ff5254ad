# Top floorplan

# Outline
#   The policy stands in the middle, lanes 0 and 1 to its west and lanes 2
#   and 3 to its east, mirrored so that every lane's link pins face it.
#   Every gap, between partitions and to the die edge, is 9.5 um, so that
#   snapping to sites, rows and tracks keeps it under the 10 um limit, and
#   holds the top's own logic:
#     width  = 9.5 + lane + 9.5 + policy + 9.5 + lane + 9.5
#     height = 9.5 + policy + 9.5, with two lanes and a channel beside it
#   With a 187 x 178 um policy and 87 x 84 um lanes that is about
#   399 x 197 um (2.03).
set gap 9.5
set margin 1.08
source build/policy/outline.tcl
source build/lane/outline.tcl
lassign $policy_die policy_width policy_height
lassign $lane_die lane_width lane_height

set die_width [snap [expr {4 * $gap + 2 * $lane_width + $policy_width}] $site_width]
set die_height [snap [expr {2 * $gap + $policy_height}] $row_height]
puts [format "floorplan: top die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set outline [open $out_dir/outline.tcl w]
puts $outline [format "set top_die {%.3f %.3f}" $die_width $die_height]
close $outline

# Place the partitions
set west_x $gap
set policy_x [expr {2 * $gap + $lane_width}]
set east_x [expr {3 * $gap + $lane_width + $policy_width}]
set low_y $gap
set high_y [expr {$gap + $policy_height - $lane_height}]
set plan [list \
    u_lane0 $west_x $high_y R0 \
    u_lane1 $west_x $low_y MX \
    u_policy $policy_x $low_y R0 \
    u_lane2 $east_x $high_y MY \
    u_lane3 $east_x $low_y R180]
foreach {name x y orient} $plan {
    if {[$block findInst $name] eq "NULL"} {
        error "floorplan: no partition $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    puts [format "floorplan: %s %s at %.3f %.3f" $name $orient $x $y]
}

# Pins
#   Stream inputs on the west edge and outputs on the east edge, each stream
#   at the height of the channel it runs in: streams 0 and 2 in the north
#   channel, 1 and 3 in the south one. APB, interrupt, clocks, reset and test
#   on the south edge.
set half [expr {$die_height / 2}]
set quarter [expr {$die_height / 4}]
place_pin_row [ports_matching {s3_axis_*}] west 2 [expr {$quarter - 1}]
place_pin_row [ports_matching {s1_axis_*}] west [expr {$quarter + 1}] [expr {$half - 1}]
place_pin_row [ports_matching {s0_axis_*}] west [expr {$half + 1}] [expr {$half + $quarter - 1}]
place_pin_row [ports_matching {s2_axis_*}] west [expr {$half + $quarter + 1}] [expr {$die_height - 2}]
place_pin_row [ports_matching {m1_axis_*}] east 2 [expr {$quarter - 1}]
place_pin_row [ports_matching {m3_axis_*}] east [expr {$quarter + 1}] [expr {$half - 1}]
place_pin_row [ports_matching {m2_axis_*}] east [expr {$half + 1}] [expr {$half + $quarter - 1}]
place_pin_row [ports_matching {m0_axis_*}] east [expr {$half + $quarter + 1}] [expr {$die_height - 2}]
# Each lane's scan ports stand on the south edge below its own side, since
# scan_in is timed in func mode too and the first routed top missed setup by
# 125 ps on a 470 ps wire from a mid-die scan_in to lane 1
set west_scan {}
set east_scan {}
set middle_scan {}
for {set bit 0} {$bit < 25} {incr bit} {
    set pair [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
    if {$bit < 8} {
        lappend west_scan {*}$pair
    } elseif {$bit < 16} {
        lappend east_scan {*}$pair
    } else {
        lappend middle_scan {*}$pair
    }
}
set policy_west [expr {2 * $gap + $lane_width}]
set policy_east [expr {$policy_west + $policy_width}]
place_pin_row $west_scan south 2 [expr {$policy_west - 2}]
place_pin_row $east_scan south [expr {$policy_east + 2}] [expr {$die_width - 2}]
place_pin_row [concat [ports_matching {apb_* irq clk rst_n scan_en test_mode}] $middle_scan] south \
    [expr {$policy_west + 2}] [expr {$policy_east - 2}]

insert_taps

# Power grid
#   Rails and M5/M6 stripes feed the channels, M7 straps drop onto the
#   partitions' M6 straps, and M8/M9 carry the supply from the bumps.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# Lay M8 and M9 at a quarter of the bump pitch. At half of it the first
# routed top dropped 3.97% of VDD at the policy, against 2.5%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 and M8 to M9 cuts apart, since pdngen's default arrays break the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach each partition's M6 straps from the M7 straps above it
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {jre_lane jre_policy} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Keep the core grid's M5 and M6 stripes off the partitions, whose views leave
# M6 open: in the first routed top they ran over the lanes and shorted VDD to
# VSS through them. A whole M6 blockage stands over each partition while
# pdngen runs, and gives way to the real shapes after it.
set m6 [[ord::get_db_tech] findLayer M6]
set whole {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend whole [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
pdngen
foreach obstruction $whole {
    odb::dbObstruction_destroy $obstruction
}

# Partition M6
#   Each partition's real M6 shapes become routing blockages of the top, so
#   that the top routes M6 between them and M7 over the whole partition
#   (views.tcl explains why the view itself leaves M6 open).
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set level [dict get {jre_lane lane jre_policy policy} [$master getName]]
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set orient [$inst getOrient]
    set channel [open build/$level/views/[$master getName]_m6.txt]
    set shapes 0
    while {[gets $channel line] >= 0} {
        lassign [lmap value $line {expr {round($value * $dbu)}}] x0 y0 x1 y1
        switch $orient {
            R0 {set corners [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
            MX {set corners [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
            MY {set corners [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
            R180 {set corners [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]}
            default {error "floorplan: [$inst getName] in orientation $orient"}
        }
        odb::dbObstruction_create $block $m6 {*}$corners
        incr shapes
    }
    close $channel
    if {$shapes == 0} {
        error "floorplan: no M6 shapes for [$inst getName]"
    }
    puts "floorplan: [$inst getName] M6 blocked by $shapes shapes"
}

# Edge slices
#   Each stream's edge slice is pinned in the channel between its pins and
#   the lanes, so that the 480 ps (parser) and 430 ps (DMA) budgets are not
#   spent on a wire across the die. Its flops stand fixed on a grid there
#   through global placement, which pulls the logic they load and drive after
#   them, and placement frees them again for legalization. Regions of 8 um
#   width made the global placer diverge (GPL-0305). The flops are pinned
#   after the grid is built, since pdngen cuts the rails around fixed cells.
proc pin_slice {pattern x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] == 0} {
        error "floorplan: no cells match $pattern"
    }
    set columns 4
    set rows [expr {int(ceil([llength $cells] / double($columns)))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    set orients {}
    foreach row [$block getRows] {
        dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
    }
    # Sort by instance name: the Tcl handles of the instances hold their
    # addresses, whose order changed from run to run and with it the grid
    set by_name {}
    foreach inst $cells {
        dict set by_name [$inst getName] $inst
    }
    set index 0
    foreach name [lsort -dictionary [dict keys $by_name]] {
        set inst [dict get $by_name $name]
        set x [expr {$x0 + ($index % $columns) * $step_x}]
        set y [expr {round(($y0 + ($index / $columns) * $step_y) / 0.27) * 270}]
        $inst setOrient [dict get $orients $y]
        $inst setLocation [expr {round($x / 0.054) * 54}] $y
        $inst setPlacementStatus FIRM
        incr index
    }
    puts [format "floorplan: %d cells of %s pinned in %.1f %.1f %.1f %.1f" [llength $cells] $pattern $x0 $y0 $x1 $y1]
}
set bands [list 3 [list 2 [expr {$quarter - 1}]] 1 [list [expr {$quarter + 1}] [expr {$half - 1}]] \
    0 [list [expr {$half + 1}] [expr {$half + $quarter - 1}]] 2 [list [expr {$half + $quarter + 1}] [expr {$die_height - 2}]]]
foreach {stream band} $bands {
    lassign $band low high
    pin_slice [format {g_lane_paths\\\[%d\\\].u_stream_path.u_west_slice.*} $stream] \
        [expr {$margin + 0.5}] $low [expr {$gap - 2.0}] $high
}
set bands [list 1 [list 2 [expr {$quarter - 1}]] 3 [list [expr {$quarter + 1}] [expr {$half - 1}]] \
    2 [list [expr {$half + 1}] [expr {$half + $quarter - 1}]] 0 [list [expr {$half + $quarter + 1}] [expr {$die_height - 2}]]]
foreach {stream band} $bands {
    lassign $band low high
    pin_slice [format {g_lane_paths\\\[%d\\\].u_stream_path.u_east_slice.*} $stream] \
        [expr {$die_width - $gap + 2.5}] $low [expr {$die_width - $margin - 0.5}] $high
}
