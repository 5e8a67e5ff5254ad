# Routed ECO, fill and the final database

source flow/lib/common.tcl
source flow/lib/edit.tcl

set corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "SS"}]
file mkdir $out_dir/reports

# Read the parasitics ahead of the constraints, as sign-off reads them, so
# that the port budgets take their reference register from the extracted
# clock arrivals. Read before the parasitics, the lane's reference passed a
# scan input's hold path at +1.2 ps that sign-off failed at -1.9 ps.
rename read_constraints read_constraints_alone
proc read_constraints {mode} {
    read_spef $::routed_spef
    read_constraints_alone $mode
}

# The SS pass starts from the finish stage, the FF pass from the SS pass's final database
set start [dict get {SS finish FF final} $corner]
set routed_spef $out_dir/$start.spef
open_routed $out_dir/$start.odb $corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_target [expr {[info exists eco_hold_target] ? $eco_hold_target : 2.0}]

# Repair hold to a small margin on the budgets' reference that the finish
# stage could not see, and return the new extraction, or "" with no change
proc repair_hold {} {
    global hold_target corner
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold >= $hold_target} {
        return ""
    }
    set result [legalize_edit routed {
        repair_timing -hold -hold_margin $hold_target -max_buffer_percent 2
    } -tag "eco: $corner hold" -drc $::out_dir/reports/eco_drc.rpt -displacement 3]
    guard_clock_free [dict get $result added]
    set spef [time_routed eco_hold_$corner]
    puts [format "eco: %s hold from %.1f ps, %d cells added, %s" $corner $hold [llength [dict get $result added]] [slack_summary]]
    return $spef
}

# Fill every free site with plain fillers of each Vt, since decap next to
# routed wires can break spacing, and write the final database. Fillers
# change no wire, so the last extraction stands for it.
proc write_final {spef} {
    global vt_list out_dir
    filler_placement [concat {*}[lmap vt $vt_list {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
    global_connect
    check_placement -verbose
    guard_supply
    guard_sram_clock_gates
    save_stage final
    write_def $out_dir/final.def
    write_verilog $out_dir/final.v
    file copy -force $spef $out_dir/final.spef
}

# Report the final database at FF, where the repeaters can cost hold
if {$corner eq "FF"} {
    remove_fillers
    set spef [repair_hold]
    if {$spef ne ""} {
        write_final $spef
        puts "eco: wrote $out_dir/final.def, final.v and final.spef after the FF hold repair"
    }
    puts "eco: FF on the final routes, [slack_summary], [sta::max_slew_violation_count] slew violations"
    exit
}
remove_fillers

# A level may hold this stage to a tighter slew limit (eco_slew_limit, in
# ps) than Liberty's, since sign-off's extraction can read a pin a few ps
# slower than this session's
if {[info exists eco_slew_limit]} {
    set_max_transition $eco_slew_limit [current_design]
    puts "eco: slew limit $eco_slew_limit ps for this stage"
}

set partition_slew [expr {[info exists eco_partition_slew] ? $eco_partition_slew : 150.0}]
set reach [expr {round(([info exists eco_reach] ? $eco_reach : 3.0) * $dbu)}]
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 2}]
set repeater_span [expr {[info exists eco_span] ? $eco_span : 100.0}]
set slack_floor [expr {[info exists eco_slack_floor] ? $eco_slack_floor : 50.0}]
set repeater BUFx12f_ASAP7_75t_L
set repeater_width [[[ord::get_db] findMaster $repeater] getWidth]

proc worst_setup {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
set start_slack [worst_setup]
puts "eco: before, [slack_summary], [sta::max_slew_violation_count] slew violations"

# Rows and their occupied stretches
set rows [$block getRows]
set first_row [lindex $rows 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set extents [dict create]
foreach row $rows {
    lassign [$row getOrigin] x y
    if {[[$row getSite] getHeight] != $row_height || ($y - $row_base) % $row_height} {
        error "eco: row [$row getName] is off the single-height grid"
    }
    set index [expr {($y - $row_base) / $row_height}]
    dict lappend extents $index [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient] $y]
}
set row_count [expr {[tcl::mathfunc::max {*}[dict keys $extents]] + 1}]

proc occupy {index low high} {
    global occupied
    dict lappend occupied $index [list $low $high]
}

proc sort_row {index} {
    global occupied
    dict set occupied $index [lsort -integer -index 0 [dict get $occupied $index]]
}

set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    set low_x [$box xMin]
    set high_x [$box xMax]
    set low_y [$box yMin]
    set high_y [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set low_x [expr {$low_x - [$halo xMin]}]
        set high_x [expr {$high_x + [$halo xMax]}]
        set low_y [expr {$low_y - [$halo yMin]}]
        set high_y [expr {$high_y + [$halo yMax]}]
    }
    set first [expr {max(0, ($low_y - $row_base) / $row_height)}]
    set last [expr {min($row_count - 1, ($high_y - 1 - $row_base) / $row_height)}]
    for {set index $first} {$index <= $last} {incr index} {
        occupy $index $low_x $high_x
    }
}
foreach index [dict keys $occupied] {
    sort_row $index
}

# Cut a net's guides into pieces of at most 2 um, and measure the way along
# them from the driver and from the loads
proc route_pieces {net} {
    global dbu
    set step [expr {2 * $dbu}]
    set pieces {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {$x2 - $x1 >= $y2 - $y1} {
            for {set x $x1} {$x < $x2} {incr x $step} {
                lappend pieces [list $x $y1 [expr {min($x + $step, $x2)}] $y2]
            }
        } else {
            for {set y $y1} {$y < $y2} {incr y $step} {
                lappend pieces [list $x1 $y $x2 [expr {min($y + $step, $y2)}]]
            }
        }
    }
    return $pieces
}

proc piece_center {piece} {
    lassign $piece x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Distance along touching pieces from the piece nearest a point, to every piece
proc route_distances {pieces point} {
    set count [llength $pieces]
    set centers [lmap piece $pieces {piece_center $piece}]
    set source 0
    for {set i 1} {$i < $count} {incr i} {
        if {[manhattan [lindex $centers $i] $point] < [manhattan [lindex $centers $source] $point]} {
            set source $i
        }
    }
    set distance [lrepeat $count Inf]
    lset distance $source [manhattan [lindex $centers $source] $point]
    set done [lrepeat $count 0]
    for {set round 0} {$round < $count} {incr round} {
        set next -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && [lindex $distance $i] ne "Inf"
                && ($next < 0 || [lindex $distance $i] < [lindex $distance $next])} {
                set next $i
            }
        }
        if {$next < 0} {
            break
        }
        lset done $next 1
        lassign [lindex $pieces $next] a1 b1 a2 b2
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i]} {
                continue
            }
            lassign [lindex $pieces $i] c1 d1 c2 d2
            if {$c1 <= $a2 && $a1 <= $c2 && $d1 <= $b2 && $b1 <= $d2} {
                set through [expr {[lindex $distance $next] + [manhattan [lindex $centers $next] [lindex $centers $i]]}]
                if {[lindex $distance $i] eq "Inf" || $through < [lindex $distance $i]} {
                    lset distance $i $through
                }
            }
        }
    }
    return $distance
}

# Find the free site within reach of the route that lies nearest the given
# way along it from the driver; return x, y, orientation, the two lengths and
# the row
proc free_site {pieces from_driver from_loads along total} {
    global reach row_base row_height row_count extents occupied repeater_width site_width
    set best {}
    set best_score Inf
    foreach piece $pieces driver_way $from_driver load_way $from_loads {
        if {$driver_way eq "Inf" || $load_way eq "Inf"} {
            continue
        }
        lassign $piece x1 y1 x2 y2
        set center [piece_center $piece]
        set first [expr {max(0, ($y1 - $reach - $row_base) / $row_height)}]
        set last [expr {min($row_count - 1, ($y2 + $reach - $row_base) / $row_height)}]
        for {set index $first} {$index <= $last} {incr index} {
            if {![dict exists $extents $index]} {
                continue
            }
            set spans [expr {[dict exists $occupied $index] ? [dict get $occupied $index] : {}}]
            foreach extent [dict get $extents $index] {
                lassign $extent row_low row_high orient y
                set low [expr {max($row_low, $x1 - $reach)}]
                set high [expr {min($row_high, $x2 + $reach)}]
                set cursor $low
                foreach span [concat $spans [list [list $high $high]]] {
                    lassign $span taken_low taken_high
                    set gap_high [expr {min($taken_low, $high)}]
                    set left [expr {$row_low + (($cursor - $row_low + $site_width - 1) / $site_width) * $site_width}]
                    set right [expr {$row_low + (($gap_high - $repeater_width - $row_low) / $site_width) * $site_width}]
                    if {$right >= $left} {
                        set ideal [expr {[lindex $center 0] - $repeater_width / 2}]
                        set snapped [expr {$row_low + (($ideal - $row_low) / $site_width) * $site_width}]
                        foreach x [list $left $right [expr {max($left, min($right, $snapped))}]] {
                            set site [list [expr {$x + $repeater_width / 2}] [expr {$y + $row_height / 2}]]
                            set offset [manhattan $site $center]
                            set score [expr {abs($driver_way - $along) + abs($load_way - ($total - $along)) + 2 * $offset}]
                            if {$score < $best_score} {
                                set best_score $score
                                set best [list $x $y $orient [expr {$driver_way + $offset}] [expr {$load_way + $offset}] $index]
                            }
                        }
                    }
                    set cursor [expr {max($cursor, $taken_high)}]
                    if {$cursor >= $high} {
                        break
                    }
                }
            }
        }
    }
    return $best
}

# Slow inputs: the slew violators, and partition inputs over the partition
# limit, since the setup check of a partition's view rises with the slew at
# its pin
proc eco_targets {} {
    global block out_dir partition_slew hard_blocks
    set pins_of [slow_input_pins $out_dir/reports/eco_slew.txt eco:]
    set clock_nets [clock_net_names]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $hard_blocks} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [dict exists $clock_nets [$net getName]]} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $partition_slew
                && (![dict exists $pins_of [$net getName]] || $pin ni [dict get $pins_of [$net getName]])} {
                dict lappend pins_of [$net getName] $pin
            }
        }
    }
    return $pins_of
}

proc worst_slew {pins} {
    return [tcl::mathfunc::max 0 {*}[lmap pin $pins {get_property $pin slew_max}]]
}

# Unconstrained loads count as 1 ns of slack
proc worst_pin_slack {pins} {
    set slacks [lmap pin $pins {
        set slack [get_property $pin slack_max]
        expr {[string is double -strict $slack] ? $slack : 1000.0}
    }]
    return [tcl::mathfunc::min {*}$slacks]
}

# Take repeaters out again and join their nets
proc remove_repeaters {names} {
    global block
    foreach name $names {
        set cell [get_cells $name]
        if {[llength $cell] != 1} {
            error "eco: no single cell $name to take out"
        }
        remove_buffers $cell
        if {[$block findInst $name] ne "NULL"} {
            error "eco: remove_buffers left $name"
        }
    }
}

# Put a chain of repeaters on each slow net, one every eco_span of its route
# and each on a free site near the route, and keep the chain only if the
# estimate shows the worst setup slack and the count of slew violations no
# worse, the loads' slew better, and the loads' own slack either no worse or
# at least eco_slack_floor (ps). The new nets get
# placement estimates and every other net keeps its extracted parasitics. A
# net whose chain was taken out again keeps its estimate until the next
# extraction.
proc place_repeaters {} {
    global block dbu repeater occupied repeater_span repeater_width slack_floor
    est::set_parasitics_src placement
    set chains {}
    set index 0
    dict for {name pins} [eco_targets] {
        # Take the net from a load pin: the timer's net names lack the
        # database's escapes before brackets, so findNet missed them
        set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        set driver [$net getFirstOutput]
        set pin_names [join [lmap pin $pins {get_full_name $pin}] " "]
        if {$driver eq "NULL"} {
            puts "eco: $pin_names: $name has no driving cell, left alone"
            continue
        }
        set loads [lmap pin $pins {sta::sta_to_db_pin $pin}]
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set load_point [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
        lassign [$driver getAvgXY] found dx dy
        set pieces [route_pieces $net]
        set from_driver [route_distances $pieces [list $dx $dy]]
        set from_loads [route_distances $pieces $load_point]
        set total Inf
        foreach a $from_driver b $from_loads {
            if {$a ne "Inf" && $b ne "Inf" && ($total eq "Inf" || $a + $b < $total)} {
                set total [expr {$a + $b}]
            }
        }
        if {$total eq "Inf"} {
            puts "eco: $pin_names: the guides of $name do not join driver and loads, left alone"
            continue
        }

        # Sites from the loads back to the driver
        set count [expr {max(1, int(ceil($total / ($repeater_span * $dbu))) - 1)}]
        set saved $occupied
        set sites {}
        for {set k $count} {$k >= 1} {incr k -1} {
            set site [free_site $pieces $from_driver $from_loads [expr {$total * $k / ($count + 1.0)}] $total]
            if {$site eq ""} {
                break
            }
            lassign $site x y orient driver_way load_way row
            occupy $row $x [expr {$x + $repeater_width}]
            sort_row $row
            lappend sites $site
        }
        if {[llength $sites] < $count} {
            set occupied $saved
            puts [format "eco: %s: no free site within reach of the route of %s at %.1f um from the driver, left alone" \
                $pin_names $name [expr {$total * $k / ($count + 1.0) / $dbu}]]
            continue
        }

        set before [list [worst_setup] [worst_pin_slack $pins] [worst_slew $pins] [sta::max_slew_violation_count]]
        set chain {}
        set load_pins $pins
        foreach site $sites {
            lassign $site x y orient
            set made [insert_buffer -buffer_cell $repeater -net [get_nets -of_objects [lindex $load_pins 0]] \
                -load_pins $load_pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_repeater_$index -net_name eco_repeater_net_$index]
            incr index
            set inst [$block findInst [get_full_name $made]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend chain [$inst getName]
            set load_pins [get_pins [$inst getName]/A]
        }
        set after [list [worst_setup] [worst_pin_slack $pins] [worst_slew $pins] [sta::max_slew_violation_count]]
        lassign $before wns slack slew violations
        lassign $after new_wns new_slack new_slew new_violations
        set line [format "%s on %s: %d repeaters over %.1f um of route, first at (%.2f, %.2f) um; worst %.1f to %.1f ps, loads' slack %.1f to %.1f ps, slew %.1f to %.1f ps" \
            $pin_names $name [llength $chain] [expr {$total / $dbu}] [expr {[lindex $sites end 0] / double($dbu)}] \
            [expr {[lindex $sites end 1] / double($dbu)}] $wns $new_wns $slack $new_slack $slew $new_slew]
        if {$new_wns < $wns - 0.05 || ($new_slack < $slack - 0.05 && $new_slack < $slack_floor)
            || $new_slew >= $slew || $new_violations > $violations} {
            remove_repeaters $chain
            set occupied $saved
            puts "eco: undone, $line"
            continue
        }
        lappend chains $chain
        puts "eco: kept, $line"
    }
    puts "eco: kept [llength $chains] chains of [llength [concat {*}$chains]] repeaters, [slack_summary] on the estimate"
    return $chains
}

# Place, route and extract. Then take out every chain that carries a path
# below the starting worst slack, or whose repeaters' inputs break the slew
# limit on the extracted routes, and route again.
set spef $out_dir/finish.spef
set kept {}
set undo {}
set limit [expr {max(1, $reach / $dbu)}]
for {set round 1} {$round <= $rounds} {incr round} {
    set result [legalize_edit routed {
        if {$round == 1} {
            set kept [place_repeaters]
        } else {
            foreach chain $undo {
                remove_repeaters $chain
            }
            set kept [lmap chain $kept {if {$chain in $undo} continue; set chain}]
            puts "eco: took out [llength $undo] chains"
        }
    } -tag "eco: round $round" -drc $out_dir/reports/eco_drc.rpt -displacement $limit]
    guard_clock_free [dict get $result added]
    if {[dict get $result routed] == 0} {
        break
    }
    set spef [time_routed eco_$round]
    set slack [worst_setup]
    puts "eco: round $round on extracted routes, [slack_summary], [sta::max_slew_violation_count] slew violations"
    set slow [concat {*}[dict values [slow_input_pins $out_dir/reports/eco_slew.txt eco:]]]
    set slow_names [lmap pin $slow {get_full_name $pin}]
    set undo {}
    foreach chain $kept {
        foreach name $chain {
            set through [get_property [get_pins $name/Y] slack_max]
            if {([string is double -strict $through] && $through < $start_slack) || "$name/A" in $slow_names} {
                lappend undo $chain
                break
            }
        }
    }
    if {![llength $undo]} {
        break
    }
    if {$round == $rounds} {
        puts [format "eco: WARNING %d chains carry paths below %.1f ps or break the slew limit, and no round is left" \
            [llength $undo] $start_slack]
    }
}
if {[info exists slack] && $slack < $start_slack} {
    puts [format "eco: WARNING worst setup %.1f ps against %.1f ps before the ECO" $slack $start_slack]
}

# Repair setup at SS on sign-off's reference by sizing and Vt swaps. The
# finish stage repaired against another register, and at the top left the
# stream inputs at -44.7 ps on sign-off's reference. Buffer removal and
# buffering stop on the routes here (RSZ-0074).
set setup_target [expr {[info exists eco_setup_target] ? $eco_setup_target : 3.0}]
set setup [worst_setup]
if {$setup < $setup_target} {
    set result [legalize_edit routed {
        repair_timing -setup -setup_margin $setup_target -repair_tns 100 \
            -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
    } -tag "eco: SS setup" -drc $out_dir/reports/eco_drc.rpt -displacement $limit]
    guard_clock_free [dict get $result added]
    set spef [time_routed eco_setup]
    puts [format "eco: SS setup from %.1f ps, %s" $setup [slack_summary]]
}

set hold_spef [repair_hold]
if {$hold_spef ne ""} {
    set spef $hold_spef
}

write_final $spef
puts "eco: wrote $out_dir/final.def, final.v and final.spef, [llength [concat {*}$kept]] repeaters in [llength $kept] chains"
