# Top placement: reset copies beside what they reset
#
# The core reset synchronizer ends in 22 copies of its last stage, one for
# each partition and register group, so that each group's reset starts at a
# flop beside it. Each copy's test-mode bypass mux shares its test-mode
# terms with the others, and the global placer's wire model pulls a net's
# driver toward its loads no harder for 150 loads than for one: in a copy of
# the ninth placement it drew the copy of stream 3's east slice, with its
# mux, 290 um west beside two other copies, and its reset into lane 3's
# m_axis_tready (through the slice's ready) missed setup by 217 ps at the
# clock tree. Pinning the copies in their slices' bands through global
# placement instead dragged the shared terms, and the register block's copy
# with them, to the die edges (placement -727 ps).
#
# So after global placement each copy and the cells it drives move to the
# centre of the cells and partition pins that those drive, and
# legalization, which follows repair in the placement stage, finds them
# sites there. The test-mode terms stay where the placer put them; in
# functional mode test_mode is held at 0 and they carry no timing.

set ::reset_copy_pattern {u_core_reset_sync.g_tree.g_copy\\\[*\\\].q*}

# Centre of the pins that the cells on a copy's output drive, in dbu
proc reset_copy_target {copy} {
    set first {}
    foreach iterm [[[$copy findITerm QN] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend first [$iterm getInst]
        }
    }
    set points {}
    foreach inst $first {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[$load isOutputSignal] || [$load getInst] in $first} {
                    continue
                }
                lassign [$load getAvgXY] found x y
                if {$found} {
                    lappend points [list $x $y]
                }
            }
        }
    }
    # A copy that drives a partition's reset pin directly
    foreach iterm [[[$copy findITerm QN] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend points [list $x $y]
            }
        }
    }
    if {![llength $points]} {
        return {}
    }
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}] $first [llength $points]]
}

# The nearest point to (x, y) that lies at least a margin outside every
# partition's outline, in dbu. The register block's copy drives 1,301 pins
# in the channels all round the policy, and their centre falls on the
# policy itself (run 11b: 204.2, 92.2 um, inside the policy's 105.3 to
# 292.5 by 9.5 to 187.2 um): placement repair then buffered its reset from
# there, and legalization moved the copy, its mux and the buffers nearest
# it 85 um to the channel below, so that the tree ran east to the channel
# beside lane 3 and back west across the policy to lanes 0 and 1.
proc outside_partitions {x y} {
    set block [ord::get_db_block]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set core [$block getCoreArea]
    set candidates [list [list $x $y]]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend candidates [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]
    }
    set best {}
    set distance 1e18
    foreach point $candidates {
        lassign $point px py
        if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
            continue
        }
        set inside 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                set inside 1
                break
            }
        }
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {!$inside && $d < $distance} {
            set distance $d
            set best $point
        }
    }
    if {![llength $best]} {
        error "place: no point outside the partitions near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
    }
    return $best
}

# Move a cell to the row and site nearest a point, in dbu
proc move_cell_near {inst x y} {
    set block [ord::get_db_block]
    set best {}
    set distance 1e18
    foreach row [$block getRows] {
        set row_y [lindex [$row getOrigin] 1]
        if {abs($row_y - $y) < $distance} {
            set distance [expr {abs($row_y - $y)}]
            set best $row
        }
    }
    set site [[$best getSite] getWidth]
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {round($x / double($site)) * $site}] [lindex [$best getOrigin] 1]
}

proc place_reset_copies {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach copy [$block getInsts] {
        if {![string match $::reset_copy_pattern [$copy getName]]} {
            continue
        }
        set target [reset_copy_target $copy]
        if {![llength $target]} {
            puts "place: reset copy [$copy getName] drives no placed pin, left alone"
            continue
        }
        lassign $target cx cy first count
        lassign [outside_partitions $cx $cy] x y
        lassign [$copy getLocation] x0 y0
        move_cell_near $copy $x $y
        foreach inst $first {
            if {![[$inst getMaster] isBlock]} {
                move_cell_near $inst $x $y
            }
        }
        puts [format "place: %s moved %.1f um to %.1f %.1f, the centre of %d pins at %.1f %.1f, with %d cells it drives" \
            [$copy getName] [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count \
            [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $first]]
        incr moved
    }
    if {$moved == 0} {
        error "place: no reset copy matches $::reset_copy_pattern"
    }
}

# Repair again on legal sites. Placement repair buffers on the global
# placer's locations, and legalization then moves what repair put over a
# partition to the nearest channel: in run 11b it moved cells up to 89.7 um,
# and the placement stage read -272.6 ps on the register block's reset
# (copy 5 to the counters' synchronous resets, a BUFx6f driving 12 loads
# across the policy, 631 ps of wire), which the clock tree stage's repair
# then met. A second round of electrical and setup repair on the legalized
# cells, and a second legalization, give the placement stage the figure
# that the later stages start from.
proc repair_on_legal_sites {args} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -skip_last_gasp
    ::jre_detailed_placement {*}$args
}

# The placement stage calls global_placement once; the top's runs it and
# then moves the copies. The same stage's legalization is followed by a
# second repair; the clock tree and routing stages, which place no cells
# globally, legalize once as before. Wrapped once, however often this file
# is sourced.
set ::jre_repair_after_legalization 0
if {[llength [info commands ::global_placement]] && ![llength [info commands ::jre_global_placement]]} {
    rename ::global_placement ::jre_global_placement
    proc ::global_placement {args} {
        ::jre_global_placement {*}$args
        place_reset_copies
        set ::jre_repair_after_legalization 1
    }
    rename ::detailed_placement ::jre_detailed_placement
    proc ::detailed_placement {args} {
        ::jre_detailed_placement {*}$args
        if {$::jre_repair_after_legalization} {
            set ::jre_repair_after_legalization 0
            puts "place: repair on legal sites"
            repair_on_legal_sites {*}$args
        }
    }
}
