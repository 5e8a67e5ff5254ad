# Lane floorplan

# Outline
#   Two lanes and one channel stand as tall as the policy partition at the
#   top, so the lane's die height is (policy die height - 9.4 um) / 2,
#   floored to a row. The channel then comes out between 9.4 and 9.94 um, under
#   the 10 um limit. With the policy at about 178 um that is about 84 um.
#   The core holds the scan netlist's cells grown by 8% (the low end of the
#   8 to 24% seen from scan to routing, so that the routed figure cannot fall
#   below 56%), the two SRAMs (375 + 281 um2) and the taps at the
#   specification's 56%:
#     area  = (cells x 1.08 + 656 + taps) / 0.56
#     width = area / core height, snapped to sites of 0.054 um
#   With 20,500 cells of about 0.14 um2 that is about 6,950 um2 and 85 um.
#   The die adds 1.08 um on every side.
set growth 0.08
set routed_util 0.56
set margin 1.08
set channel 9.4

source build/policy/outline.tcl
set die_height [expr {floor((([lindex $policy_die 1] - $channel) / 2) / $row_height) * $row_height}]
set core_height [expr {$die_height - 2 * $margin}]

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set rows [expr {$core_height / $row_height}]
set core_width 50.0
for {set pass 0} {$pass < 3} {incr pass} {
    set taps [expr {$rows * (2 + $core_width / 25.0)}]
    set core_area [expr {($cell_area * (1 + $growth) + $macro_area + $taps * $tap_area) / $routed_util}]
    set core_width [snap [expr {$core_area / $core_height}] $site_width]
}

# Hold the core at release 1.0's width at most, which the die-area goals and
# the top's outline were set from. Synthesis maps the same logic to up to 2%
# more cell area from one netlist order to the next, so a netlist that sizes
# wider is placed denser instead.
set sized_width $core_width
set core_width [expr {min($sized_width, 84.132)}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "floorplan: lane core %.3f x %.3f um, die %.3f x %.3f um (sized %.3f um wide)" $core_width $core_height \
    $die_width $die_height $sized_width]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set outline [open $out_dir/outline.tcl w]
puts $outline [format "set lane_die {%.3f %.3f}" $die_width $die_height]
close $outline

# Find the stack SRAM and the delay line
set stack NULL
set delay_line NULL
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x34 { set stack $inst }
        fakeregfile_128x64 { set delay_line $inst }
    }
}
if {$stack eq "NULL" || $delay_line eq "NULL"} {
    error "floorplan: lane needs one fakeram7_256x34 and one fakeregfile_128x64"
}

# Snap a macro's origin down to the M4 pitch, on which its pins lie, since off-track pins left the detailed router without a path (DRT-0255)
proc on_m4_pitch {y} {
    return [expr {round(floor($y / 0.048 + 1e-6) * 48)}]
}

# Place the stack in the north-east corner beside the path tracker, pins facing west
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set stack_width [expr {[[$stack getMaster] getWidth] / double($dbu)}]
set stack_height [expr {[[$stack getMaster] getHeight] / double($dbu)}]
$stack setOrient R0
$stack setLocation [expr {round(($core_right - $stack_width) * $dbu)}] [on_m4_pitch [expr {$core_top - $stack_height}]]
$stack setPlacementStatus FIRM

# Place the delay line mid-way along the north edge, between the input and output pins
set delay_width [expr {[[$delay_line getMaster] getWidth] / double($dbu)}]
set delay_height [expr {[[$delay_line getMaster] getHeight] / double($dbu)}]
set delay_x [expr {round(($margin + ($core_width - $delay_width) / 2) / 0.054) * 0.054}]
$delay_line setOrient R0
$delay_line setLocation [expr {round($delay_x * $dbu)}] [on_m4_pitch [expr {$core_top - $delay_height}]]
$delay_line setPlacementStatus FIRM

# Pins
#   Stream input west of the delay line and stream output east of it, on the
#   north edge. Lookup, configuration and status go on the east edge below the
#   stack, in the order that the policy's west edge repeats.
place_pin_row [ports_matching {s_axis_*}] north 2 [expr {$delay_x - 1}]
place_pin_row [ports_matching {m_axis_*}] north [expr {$delay_x + $delay_width + 1}] [expr {$core_right - $stack_width - 1}]
set link [concat [ports_matching {lkq_valid lkq_ready lkq_path* lkq_tag*}] \
    [ports_matching {lkr_valid lkr_ready lkr_tag* lkr_hit lkr_action*}]]
set east_top [expr {$core_top - $stack_height - 2}]
set link_bottom [expr {$east_top / 2}]
place_pin_row $link east $link_bottom $east_top
place_pin_row [ports_matching {cfg_* sts_* clk rst_n scan_*}] east 2 [expr {$link_bottom - 1}]

insert_taps
source flow/lib/partition_grid.tcl
