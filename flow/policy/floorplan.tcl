# Policy floorplan

# Outline
#   The eight banks (fakeram_256x128, 16.72 x 84 um) stand in one row along
#   the north edge, each with a 3 um gap on its west side for its M4 pins:
#   8 x 16.72 + 8 x 3 = 157.76 um, snapped to 2,922 sites = 157.788 um wide.
#   The core holds the scan netlist's cells grown by 8% (the low end of the
#   8 to 24% seen from scan to routing, so that the routed figure cannot fall
#   below 56%), the banks and the taps at the specification's 56%:
#     area   = (cells x 1.08 + 11,236 + taps) / 0.56
#     height = area / 157.788, snapped to rows of 0.27 um
#   With 19,000 cells of about 0.14 um2 this gives about 25,300 um2 and 160 um.
#   The die adds 1.08 um on every side.
set growth 0.08
set routed_util 0.56
set margin 1.08
set bank_gap 3.0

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

set core_width [snap [expr {8 * ($bank_width + $bank_gap)}] $site_width]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set core_height 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {$core_height / $row_height}]
    set taps [expr {$rows * (2 + $core_width / 25.0)}]
    set core_area [expr {($cell_area * (1 + $growth) + $macro_area + $taps * $tap_area) / $routed_util}]
    set core_height [snap [expr {max($core_area / $core_width, $bank_height + 20)}] $row_height]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: policy core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Hand the outline to the other levels
set outline [open $out_dir/outline.tcl w]
puts $outline [format "set policy_die {%.3f %.3f}" $die_width $die_height]
close $outline

# Place the banks west to east in bank order, flush with the north core edge
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set index 0
set bank_by_name {}
foreach bank $banks {
    dict set bank_by_name [$bank getName] $bank
}
foreach name [lsort -dictionary [dict keys $bank_by_name]] {
    set bank [dict get $bank_by_name $name]
    set x [expr {$core_right - (8 - $index) * ($bank_width + $bank_gap) + $bank_gap}]
    set y [expr {$core_top - $bank_height}]
    $bank setOrient R0
    $bank setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $bank setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f" [$bank getName] $x $y]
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

insert_taps
source flow/lib/partition_grid.tcl
