# Policy floorplan

# Outline
#   The banks (fakeram_256x128, 16.72 x 84 um) stand in one row along the
#   north edge, but the core is wider than the row, so that the top comes out
#   near 2:1. With the policy core W wide and A in area, the die is
#     height = 2 x 9.5 + A / W + 2.16
#     width  = 4 x 9.5 + W + 2.16 + 2 x lane width
#   and the lanes take the height left beside the policy. At 36,800 cells
#   (A about 32,800 um2, lanes about 86 um wide) a 185 um core gives a die of
#   about 397 x 199 um (2.0), against 1.52 for the 157.8 um bank row alone.
#   The core holds the scan netlist's cells grown by 8% (the low end of the
#   8 to 24% seen from scan to routing, so that the routed figure cannot fall
#   below 56%), the banks and the taps at the specification's 56%:
#     area   = (cells x 1.08 + 11,236 + taps) / 0.56
#     height = area / width, snapped to rows of 0.27 um
#   The die adds 1.08 um on every side.
set growth 0.08
set routed_util 0.56
set margin 1.08
set planned_width 185.0

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks $inst
    }
}
if {[llength $banks] != 8} {
    error "floorplan: expected 8 rule banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Spread the banks evenly, each with its gap on the west side for its M4 pins
set core_width [snap $planned_width $site_width]
set bank_pitch [expr {floor($core_width / 8 / $site_width + 1e-6) * $site_width}]
set bank_gap [expr {$bank_pitch - $bank_width}]
if {$bank_gap < 3.0} {
    error "floorplan: bank gap of $bank_gap um is under 3 um"
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set core_height 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {$core_height / $row_height}]
    set taps [expr {$rows * (2 + $core_width / 25.0)}]
    set core_area [expr {($cell_area * (1 + $growth) + $macro_area + $taps * $tap_area) / $routed_util}]
    set core_height [snap [expr {max($core_area / $core_width, $bank_height + 20)}] $row_height]
}

# Hold the core at release 1.0's height at most, for the reason the lane's
# floorplan gives
set sized_height $core_height
set core_height [expr {min($sized_height, 175.500)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: policy core %.3f x %.3f um, die %.3f x %.3f um (sized %.3f um high)" $core_width $core_height \
    $die_width $die_height $sized_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Hand the outline to the other levels
set outline [open $out_dir/outline.tcl w]
puts $outline [format "set policy_die {%.3f %.3f}" $die_width $die_height]
close $outline

# Place the banks west to east in bank order, flush with the north core edge
# Each bank sits up to 0.048 um below the edge, on a multiple of the M4 pitch, since its pins lie on that pitch and off-track pins left the detailed router without a path (DRT-0255).
set core_top [expr {$margin + $core_height}]
set index 0
set bank_by_name {}
foreach bank $banks {
    dict set bank_by_name [$bank getName] $bank
}
foreach name [lsort -dictionary [dict keys $bank_by_name]] {
    set bank [dict get $bank_by_name $name]
    set x [expr {$margin + $index * $bank_pitch + $bank_gap}]
    set y [expr {floor(($core_top - $bank_height) / 0.048 + 1e-6) * 0.048}]
    $bank setOrient R0
    $bank setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $bank setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f, gap %.3f um" [$bank getName] $x $y $bank_gap]
    incr index
}

# Pins
#   Lanes 0 and 1 face the west edge and lanes 2 and 3 the east edge, all in
#   the logic band below the banks. Lanes 1 and 3 are mirrored in y at the
#   top, so their pins run in reverse order to keep the link wires straight.
proc link_pins {lane} {
    return [concat [ports_matching [list lkq${lane}_valid lkq${lane}_ready lkq${lane}_path* lkq${lane}_tag*]] \
        [ports_matching [list lkr${lane}_valid lkr${lane}_ready lkr${lane}_tag* lkr${lane}_hit lkr${lane}_action*]]]
}
set band_top [expr {$die_height - $bank_height - $margin - 2}]
set band_middle [expr {$band_top / 2}]
place_pin_row [link_pins 0] west [expr {$band_middle + 1}] $band_top
place_pin_row [lreverse [link_pins 1]] west 2 [expr {$band_middle - 1}]
place_pin_row [link_pins 2] east [expr {$band_middle + 1}] $band_top
place_pin_row [lreverse [link_pins 3]] east 2 [expr {$band_middle - 1}]

# Rule port, clock, reset and scan on the south edge
place_pin_row [ports_matching {rule_req_* rule_rsp_* clk rst_n scan_*}] south 2 [expr {$die_width - 2}]

# Insert taps and end caps, with no rows left in the bank gaps
# Rows there are only 2.4 um long between the 2 um halos, and the grid's VSS stripes miss some of them, so the gaps are kept for the banks' pin escapes alone.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $bank_gap -halo_width_y 2
source flow/lib/partition_grid.tcl
