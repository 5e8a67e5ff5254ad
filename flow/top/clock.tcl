# Top clock plan

# The reset copies' placement, which wraps the placement stage's global placement
source flow/top/placement.tcl

# Estimate clock wires on M5 and build the tree from BUFx12
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Leave the partitions' clock pins on the net, so that the tree builder
# sizes the top's register tree for the insertion delay of each view
set macro_clock_pins {}


# Repeater chains to the partitions' clock pins
#   The tree builder set each partition's clock pin against the top's
#   registers on placement estimates and hung it low on its macro tree. Once
#   routed in the sixth pass, the branch to lanes 0 and 1 and the policy ran
#   218 um of wire for a 73 um box (146 um over the policy on M7), since the
#   channel under the policy holds both tree roots, and the lanes' port
#   registers ran 81 to 173 ps after the top's registers beside them (flat
#   timing, SS). So each pin leaves the builder's branch for a chain of its
#   own from the macro tree's root: a BUFx16f beside the root, one at most
#   every 70 um, and the last 3 um outside the partition. With 140 um, the
#   first stages of the chains to lane 3 and the policy read 320 and 299 ps
#   of slew on global routes (copy of the seventh placement), against 127 ps
#   on placement estimates. The builder's buffers left without a load are
#   removed.
set partition_clock_spacing 70.0
set partition_clock_buffer BUFx16f_ASAP7_75t_L

# Delay buffers before a chain's last repeater set its pin's arrival, a
# BUFx4 adding about 28 ps at SS. Global routes read the chains up to 78 ps
# later against the registers than placement estimates did (copy of the
# sixth pass), and a chain from the root cannot be made faster, so the rest
# of the clock waits behind 84 ps of delay buffers, which the chains carry
# too and the step on global routes can take out again.
set partition_delay_buffer BUFx4_ASAP7_75t_L
set partition_delay_step 28.0
set partition_clock_headroom 84.0

# A pin's target is the mean arrival at the top's registers beside the
# partition's ports, less the latency of the partition's own port registers.
# A view's insertion delay is the mean over all its registers from an ideal
# clock edge. In flat timing of the sixth pass the lanes' port registers ran
# 1.13 to 1.15 times that after the pin (SS to FF), and the policy's 1.05
# times, so the insertion delay is scaled by the SS ratio. The lanes have
# been rebuilt since: on run 11b's final routes at SS the four lanes' port
# registers stand 245.9 to 246.7 ps after their pins (flat timing), against
# a view insertion delay of 221.6 ps, 1.11 times; the policy's 318.4 ps is
# 1.054 times its 302.1 ps. At 1.15 every lane pin aimed 8.8 ps early.
set partition_latency_scale {jre_lane 1.11 jre_policy 1.05}

# The boundary skew is held at SS, TT and FF alike, but the pins are set on
# SS delays, and the top's registers stand later against the partitions'
# port registers at FF than at SS: on run 11b's final routes by 17.9 to
# 24.4 ps beside the lanes and 27.7 ps beside the policy (own boundary
# skew check, SS offsets -1.0 to +32.7 ps, FF +18.0 to +50.6 ps against a
# 53 ps limit). So each pin aims half that spread later than the SS
# balance, and the offsets fall either side of zero at SS and FF.
set partition_corner_offset {jre_lane 10.0 jre_policy 14.0}

# Port patterns that do not make a register a neighbour, as in the skew check
set partition_skipped_ports {clk rst_n scan_en scan_in* scan_out*}

# Clock pins over this slew at SS on global routes get a repeater of their
# own: the kit's 320 ps limit less the 20% that the stage's slew repair keeps
# in hand. The routed repair used to split these loads (sixth pass:
# slew_split_010476, slew_split_310479), and it now leaves clock nets alone.
set clock_slew_bound 256.0

# Register clock pins over this slew at SS on global routes get a repeater
# too: sign-off holds them to 60 ps at TT, and their SS slew is above their
# TT slew. Run 8c left two at 83.9 and 78.6 ps at TT (101.6 and 86.5 ps at
# SS), a counter flop that the tree builder hung directly on a level-5 net
# and an APB register at the end of a leaf's long wire; every other
# register pin stood under 51 ps at SS.
set clock_sink_slew_bound 60.0

# The slew bound of a clock pin: the register bound for a register, the
# general one for the tree's own buffers, gates and dummy loads
proc clock_pin_bound {iterm} {
    global clock_slew_bound clock_sink_slew_bound
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$master isSequential]} {
        return $clock_slew_bound
    }
    return $clock_sink_slew_bound
}

proc sta_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_arrival {iterm} {
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
        error "clock: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $arrival
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]
}

# List the partitions' clock pins
proc partition_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "clock: partition [$inst getName] has no clock net"
        }
        lappend pins $iterm
    }
    return $pins
}

# Find the net that the root buffer above a clock pin drives, next to the port
proc clock_root_net {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set above [[[$driver getInst] findITerm A] getNet]
        if {[llength [$above getBTerms]]} {
            return $net
        }
        set net $above
    }
    error "clock: no root buffer above [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Remove buffers that drive nothing, going up the tree from a net
proc remove_idle_buffers {net} {
    set removed {}
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
    return $removed
}

# Put a buffer between a clock pin and its net, at a place in microns; return the new buffer's input
proc clock_buffer_before {iterm master location name} {
    set block [ord::get_db_block]
    set pin [sta_pin $iterm]
    # insert_buffer adds a number to the names it is given
    set made [insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
        -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $made]]
    if {$buffer eq "NULL"} {
        error "clock: insert_buffer made no $name"
    }
    foreach term {A Y} {
        [[$buffer findITerm $term] getNet] setSigType CLOCK
    }
    return [$buffer findITerm A]
}

# Walk the timing graph from a partition pin into the top, forward to D pins
# or backward to clock-to-output arcs, through at most two logic cells;
# buffers, inverters and delay cells are not counted
proc walk_to_registers {start direction} {
    global walk_partitions walk_data_pins
    set queue [list [list $start 0 0]]
    set best {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry pin levels hops
        if {[dict exists $best $pin] && [dict get $best $pin] <= $levels} {
            continue
        }
        dict set best $pin $levels
        if {$direction eq "forward" && [$pin port_name] eq "D" && [dict exists $walk_data_pins $pin]} {
            dict set found [[$pin instance] find_pin CLK] 1
            continue
        }
        foreach vertex [$pin vertices] {
            set edges [expr {$direction eq "forward" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge is_disabled_constant]} {
                    continue
                }
                set next [expr {$direction eq "forward" ? [$edge to_pin] : [$edge from_pin]}]
                if {[dict exists $walk_partitions [get_full_name [$next instance]]]} {
                    continue
                }
                set role [$edge role]
                if {$role eq "Reg Clk to Q"} {
                    if {$direction eq "backward"} {
                        dict set found $next 1
                    }
                    continue
                }
                if {$role eq "wire"} {
                    set next_levels $levels
                } elseif {$role eq "combinational"} {
                    set cell [[$next instance] liberty_cell]
                    set logic [expr {$cell eq "NULL" || $cell eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [$cell name]]}]
                    set next_levels [expr {$levels + $logic}]
                } else {
                    continue
                }
                if {$next_levels > 2 || $hops >= 24} {
                    continue
                }
                lappend queue [list $next $next_levels [expr {$hops + 1}]]
            }
            $edges finish
        }
    }
    return [dict keys $found]
}

# Collect the clock pins of the top's registers on clk beside each partition's ports
proc partition_neighbours {pins} {
    global walk_partitions walk_data_pins partition_skipped_ports
    set walk_partitions {}
    foreach iterm $pins {
        dict set walk_partitions [[$iterm getInst] getName] 1
    }
    set walk_data_pins {}
    foreach pin [all_registers -data_pins] {
        dict set walk_data_pins $pin 1
    }
    set core {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        dict set core $pin 1
    }
    set neighbours {}
    foreach name [dict keys $walk_partitions] {
        set found {}
        foreach pin [get_pins $name/*] {
            set port [$pin port_name]
            regsub {\[\d+\]$} $port {} base
            set skipped 0
            foreach pattern $partition_skipped_ports {
                if {[string match $pattern $base]} {
                    set skipped 1
                }
            }
            if {$skipped} {
                continue
            }
            set direction [expr {[get_property $pin direction] eq "input" ? "backward" : "forward"}]
            foreach clock_pin [walk_to_registers $pin $direction] {
                if {[dict exists $core $clock_pin]} {
                    dict set found $clock_pin 1
                }
            }
        }
        if {![dict size $found]} {
            error "clock: no register of the top beside $name"
        }
        dict set neighbours $name [dict keys $found]
    }
    return $neighbours
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e20} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "clock: no arrival at [llength $pins] register clock pins"
    }
    return [expr {$sum / $count}]
}

# Read the insertion delay (ps) of a partition's view at SS
proc view_insertion {module} {
    set path [lindex [block_views $module SS] 1]
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.eE+]+)"} $text -> value]} {
        error "clock: no max_clock_tree_path in $path"
    }
    return $value
}

# The chain's last repeater, which drives the partition pin
proc chain_last {iterm} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
        error "clock: [[$iterm getInst] getName]/clk has no driving cell"
    }
    return [$driver getInst]
}

# Count the delay buffers in front of the chain's last repeater
proc delay_buffers {iterm} {
    global partition_delay_buffer
    set name [[$iterm getInst] getName]
    set count 0
    set net [[[chain_last $iterm] findITerm A] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ne $partition_delay_buffer || ![string match clkdly_${name}_* [$inst getName]]} {
            break
        }
        incr count
        set net [[$inst findITerm A] getNet]
    }
    return $count
}

proc add_delay_buffer {iterm} {
    global partition_delay_buffer
    incr ::clock_delay_index
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set input [[chain_last $iterm] findITerm A]
    lassign [$input getAvgXY] found x y
    clock_buffer_before $input $partition_delay_buffer [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        clkdly_[[$iterm getInst] getName]_$::clock_delay_index
}

# Take out the delay buffer next to the chain's last repeater. The resizer
# removes it, since a net destroyed in odb left its parasitics inconsistent
# for the repair that follows (EST-0104).
proc remove_delay_buffer {iterm} {
    set buffer [[net_driver [[[chain_last $iterm] findITerm A] getNet]] getInst]
    remove_buffers [get_cells [$buffer getName]]
}

# Each partition's wanted clock pin arrival (ps) and how it was found
proc partition_targets {pins neighbours} {
    global partition_latency_scale partition_corner_offset
    set targets {}
    foreach iterm $pins {
        set inst [$iterm getInst]
        set name [$inst getName]
        set module [[$inst getMaster] getName]
        set beside [mean_arrival [dict get $neighbours $name]]
        set latency [expr {[dict get $partition_latency_scale $module] * [view_insertion $module] \
            - [dict get $partition_corner_offset $module]}]
        dict set targets $name [list [expr {$beside - $latency}] $beside $latency [llength [dict get $neighbours $name]]]
    }
    return $targets
}

proc report_partition_clocks {pins targets stage} {
    foreach iterm $pins {
        set name [[$iterm getInst] getName]
        lassign [dict get $targets $name] target beside latency count
        set arrival [pin_arrival $iterm]
        puts [format "clock: %s/clk at %.1f ps, target %.1f (%d registers beside it at %.1f, the pin aimed %.1f before them), %+.1f off, %d delay buffers, slew %.1f ps, %s" \
            $name $arrival $target $count $beside $latency [expr {$arrival - $target}] [delay_buffers $iterm] \
            [get_property [sta_pin $iterm] slew_max] $stage]
    }
}

# Move each partition pin to its target with delay buffers at its chain, in
# rounds, on placement estimates or on global routes
proc balance_partition_clocks {pins parasitics} {
    global partition_delay_step
    set step $partition_delay_step
    set neighbours [partition_neighbours $pins]
    for {set round 1} {$round <= 4} {incr round} {
        set targets [partition_targets $pins $neighbours]
        set changes {}
        foreach iterm $pins {
            set name [[$iterm getInst] getName]
            set error [expr {[pin_arrival $iterm] - [lindex [dict get $targets $name] 0]}]
            set change [expr {-round($error / $step)}]
            set have [delay_buffers $iterm]
            if {$have + $change < 0} {
                puts [format "clock: %s/clk is %.1f ps late with no delay buffer" $name $error]
                set change [expr {-$have}]
            }
            if {$have + $change > 12} {
                error "clock: $name/clk would need [expr {$have + $change}] delay buffers"
            }
            if {$change != 0} {
                dict set changes $iterm $change
            }
        }
        if {![dict size $changes]} {
            break
        }
        if {$parasitics eq "placement"} {
            apply_delay_changes $changes
            estimate_parasitics -placement
        } else {
            reroute_clock_edit {
                apply_delay_changes $changes
            }
        }
    }
    return [partition_targets $pins $neighbours]
}

proc apply_delay_changes {changes} {
    dict for {iterm change} $changes {
        for {set k 0} {$k < $change} {incr k} {
            add_delay_buffer $iterm
        }
        for {set k 0} {$k < -$change} {incr k} {
            remove_delay_buffer $iterm
        }
    }
}

proc after_clock_tree {} {
    global partition_clock_spacing partition_clock_buffer partition_clock_headroom partition_delay_step
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins [partition_clock_pins]

    # Stand the register group's root beside the macro tree's root, by the
    # clk pin, and chain repeaters from it to the register tree's root
    #   The builder places the root of its register group at the registers'
    #   centre and the register tree's root wherever its balance put it. On
    #   the seventh placement the clock ran 190 um from the pin to the group
    #   root and 184 um back down to the tree root, unbuffered: moving the
    #   group root beside the tree root cut the registers' median latency from
    #   767 to 531 ps on placement estimates and from 857 to 647 ps on global
    #   routes, and the pin nets' slew from 295 to 56 ps. The tree root does
    #   not always stand by the pin (at the top edge, 187 um above it, on the
    #   eighth placement), so the group root goes to the pin and a chain of
    #   repeaters spans the distance through the channels.
    set roots [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_regs_0_*]
    if {[llength $roots] != 1} {
        error "clock: [llength $roots] register group roots (clkbuf_regs_0_*), not 1"
    }
    set root [$block findInst [lindex $roots 0]]
    set loads [lsearch -all -inline -not -exact [[[$root findITerm Y] getNet] getITerms] [$root findITerm Y]]
    if {[llength $loads] != 1} {
        error "clock: [$root getName] drives [llength $loads] pins, not the tree root alone"
    }
    set tree_root [lindex $loads 0]
    set macro_root [[net_driver [clock_root_net [lindex $pins 0]]] getInst]
    lassign [$macro_root getLocation] mx my
    lassign [$root getLocation] rx ry
    $root setLocation [expr {$mx - 2 * $dbu}] $my
    lassign [$tree_root getAvgXY] found tx ty

    # Run the chain in the channels: along the pin's edge, up the channel
    # beside the partition that covers the die centre, and along the tree
    # root's edge, unless both stand on one edge
    set waypoints [list [list $mx $my]]
    if {abs($ty - $my) > 20 * $dbu} {
        set die [$block getDieArea]
        set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
        set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
        set cover {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[[$inst getMaster] isBlock] && [$box xMin] <= $die_x && [$box xMax] >= $die_x
                && [$box yMin] <= $die_y && [$box yMax] >= $die_y} {
                set cover [list [$box xMin] [$box xMax]]
            }
        }
        if {![llength $cover]} {
            error "clock: no partition covers the die centre"
        }
        lassign $cover cover_min cover_max
        set half_channel [expr {int(4.75 * $dbu)}]
        set cx [expr {$tx < ($cover_min + $cover_max) / 2 ? $cover_min - $half_channel : $cover_max + $half_channel}]
        lappend waypoints [list $cx $my] [list $cx $ty]
    }
    lappend waypoints [list $tx $ty]
    set legs {}
    set run 0
    foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $length]
        set run [expr {$run + $length}]
    }
    set segments [expr {max(1, int(ceil($run / double($dbu) / $partition_clock_spacing)))}]
    set load $tree_root
    for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
        set along [expr {$run * $k / double($segments)}]
        foreach leg $legs {
            lassign $leg from to length
            if {$along <= $length} {
                break
            }
            set along [expr {$along - $length}]
        }
        set share [expr {$length > 0 ? $along / double($length) : 0}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        set load [clock_buffer_before $load $partition_clock_buffer \
            [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] clkbuf_regs_chain_$k]
    }
    puts [format "clock: %s moved from (%.1f, %.1f) to beside %s at (%.1f, %.1f) um, %d repeaters over %.1f um to %s" \
        [$root getName] [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}] [$macro_root getName] \
        [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}] [expr {$segments - 1}] [expr {$run / double($dbu)}] \
        [[$tree_root getInst] getName]]

    # Move each pin from the builder's branch onto the root of its tree,
    # ahead of any parasitics, which a removed net would leave inconsistent
    foreach iterm $pins {
        set name [[$iterm getInst] getName]
        set root [clock_root_net $iterm]
        set branch [$iterm getNet]
        if {$branch ne $root} {
            $iterm disconnect
            $iterm connect $root
            set removed [remove_idle_buffers $branch]
            puts "clock: $name/clk moved to [$root getName], [llength $removed] idle builder buffers removed ([join $removed { }])"
        }
    }

    # Chain each pin from the root buffer
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set heads {}
    foreach iterm $pins {
        set inst [$iterm getInst]
        set name [$inst getName]
        lassign [$iterm getAvgXY] found px py
        lassign [[net_driver [$iterm getNet]] getAvgXY] found dx dy

        # End the chain 3 um outside the partition edge nearest the pin
        set box [$inst getBBox]
        set margin [expr {3 * $dbu}]
        set edges [list \
            [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $margin}] $py] \
            [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $margin}] $py] \
            [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -real -index 0 $edges] 0] gap ex ey

        # Place repeaters along the path from the root buffer, x first, then
        # y, the first beside the root, so that the root drives short wires
        set run_x [expr {abs($ex - $dx)}]
        set run [expr {$run_x + abs($ey - $dy)}]
        set segments [expr {max(1, int(ceil($run / double($dbu) / $partition_clock_spacing)))}]
        set load $iterm
        for {set k $segments} {$k >= 0} {incr k -1} {
            set along [expr {$run * $k / double($segments)}]
            if {$along <= $run_x} {
                set x [expr {$dx + ($ex > $dx ? 1 : -1) * $along}]
                set y $dy
            } else {
                set x $ex
                set y [expr {$dy + ($ey > $dy ? 1 : -1) * ($along - $run_x)}]
            }
            set load [clock_buffer_before $load $partition_clock_buffer \
                [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] clkbuf_${name}_$k]
        }
        lappend heads [$load getInst]
        puts [format "clock: %s/clk on a chain of %d repeaters over %.1f um" $name [expr {$segments + 1}] [expr {$run / double($dbu)}]]
    }

    # Delay the rest of the clock behind the chains, so that every chain
    # carries delay buffers that the step on global routes can take out
    estimate_parasitics -placement
    set targets [partition_targets $pins [partition_neighbours $pins]]
    set late [tcl::mathfunc::max {*}[lmap iterm $pins {
        expr {[pin_arrival $iterm] - [lindex [dict get $targets [[$iterm getInst] getName]] 0]}}]]
    set count [expr {max(0, int(ceil(($late + $partition_clock_headroom) / $partition_delay_step)))}]
    delay_behind_chains [lindex $pins 0] $heads $count
    puts [format "clock: the chains' latest pin is %+.1f ps from its target, %d delay buffers put ahead of the rest of the clock" \
        $late $count]

    # Set the chains' own delay on placement estimates
    estimate_parasitics -placement
    report_partition_clocks $pins [balance_partition_clocks $pins placement] "placement estimates"
}

# Put delay buffers between every root buffer on a pin's clock port and its
# loads, except the partition chains, which keep the root to themselves
proc delay_behind_chains {iterm heads count} {
    global partition_delay_buffer
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set chain_root [clock_root_net $iterm]
    set port_net [[[[net_driver $chain_root] getInst] findITerm A] getNet]
    foreach root_input [$port_net getITerms] {
        set root [$root_input getInst]
        set out [[$root findITerm Y] getNet]
        set loads {}
        foreach load [$out getITerms] {
            if {![$load isOutputSignal] && [$load getInst] ni $heads} {
                lappend loads [sta_pin $load]
            }
        }
        if {![llength $loads]} {
            continue
        }
        set count_of_loads [llength $loads]
        lassign [$root getLocation] x y
        for {set k 1} {$k <= $count} {incr k} {
            incr ::clock_delay_index
            set made [insert_buffer -buffer_cell $partition_delay_buffer -net [sta::find_net [$out getName]] -load_pins $loads \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkdly_[$root getName]_$::clock_delay_index -net_name clkdly_net_$::clock_delay_index]
            set buffer [[ord::get_db_block] findInst [get_full_name $made]]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            set loads [list [sta_pin [$buffer findITerm A]]]
        }
        puts "clock: $count delay buffers behind [$root getName] ahead of $count_of_loads of its loads"
    }
}

# Put a repeater on each clock net whose loads are over the slew bound, at
# the slow load nearest the middle of the slow loads. A net from a port is
# left alone, since a repeater there would stand behind the same wire.
proc repeat_slow_clock_loads {} {
    global clock_slew_bound partition_clock_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set made 0
    if {![info exists ::clock_repeater_index]} {
        set ::clock_repeater_index 0
    }
    foreach net [sta::find_all_clk_nets] {
        set driver [net_driver $net]
        set slow {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set slew [get_property [sta_pin $iterm] slew_max]
            if {[string is double -strict $slew] && $slew > [clock_pin_bound $iterm]} {
                lappend slow $iterm
            }
        }
        if {![llength $slow]} {
            continue
        }
        if {$driver eq "NULL"} {
            puts "clock: [$net getName] from a port has [llength $slow] loads over their bound, left to the port's driver"
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach iterm $slow {
            lassign [$iterm getAvgXY] found x y
            set sx [expr {$sx + $x / [llength $slow]}]
            set sy [expr {$sy + $y / [llength $slow]}]
        }
        set nearest {}
        set distance 1e18
        foreach iterm $slow {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $sx) + abs($y - $sy) < $distance} {
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                set nearest [list $x $y]
            }
        }
        lassign $nearest x y
        set worst [tcl::mathfunc::max {*}[lmap iterm $slow {get_property [sta_pin $iterm] slew_max}]]
        set made_buffer [insert_buffer -buffer_cell $partition_clock_buffer -net [sta::find_net [$net getName]] \
            -load_pins [lmap iterm $slow {sta_pin $iterm}] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkrep_$::clock_repeater_index -net_name clkrep_net_$::clock_repeater_index]
        set buffer [$block findInst [get_full_name $made_buffer]]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        puts [format "clock: %s repeats %d of the %d loads of %s (up to %.1f ps of slew)" [$buffer getName] [llength $slow] \
            [expr {[llength [$net getITerms]] - 1}] [$net getName] $worst]
        incr made
        incr ::clock_repeater_index
    }
    return $made
}

# Delay buffers that line the port registers up on the global routes: the
# BUFx4 of the partition chains, ahead of a clock buffer's input
set port_delay_buffer BUFx4_ASAP7_75t_L
set port_delay_step 28.0

# The top's registers on clk that start or end a path at a port, as the
# port budgets time them: the endpoints of the inputs' paths and the
# startpoints of the outputs'. The reset and the test controls are left out,
# since func mode holds the test controls by case analysis and the reset's
# paths carry a delay limit of their own.
proc port_register_pins {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(rst_n|apb_|scan_en$|test_mode$|scan_in\[24\])} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![regexp {^(apb_|irq|scan_out\[24\])} [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set clocked [register_arrivals]
    set found {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set clock_pin [[$pin instance] find_pin CLK]
        if {$clock_pin ne "NULL" && $clock_pin ne "" && [dict exists $clocked [get_full_name $clock_pin]]} {
            dict set found [get_full_name $clock_pin] 1
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[dict exists $clocked [get_full_name $pin]]} {
            dict set found [get_full_name $pin] 1
        }
    }
    return [dict keys $found]
}

# The SS arrival (ps) at each of the top's register clock pins on clk; the
# partitions' clock pins are left out, as in the port budgets' mean
proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}

# Report how far the port registers stand from the registers' mean arrival
proc report_port_registers {ports stage} {
    set arrivals [register_arrivals]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]
    set offsets {}
    foreach name $ports {
        if {[dict exists $arrivals $name]} {
            lappend offsets [expr {[dict get $arrivals $name] - $mean}]
        }
    }
    set offsets [lsort -real $offsets]
    puts [format "clock: %d port registers %+.1f to %+.1f ps from the mean %.1f ps of %d registers, %d beyond 40 ps, %s" \
        [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $mean [dict size $arrivals] \
        [llength [lmap offset $offsets {expr {abs($offset) > 40 ? 1 : [continue]}}]] $stage]
    return [tcl::mathfunc::max [expr {abs([lindex $offsets 0])}] [expr {abs([lindex $offsets end])}]]
}

# Line the register tree up at its latest port register on the global routes
#   The port budgets count from the registers' mean arrival, and sign-off
#   holds the port registers within 53.3 ps of it. The tree builder balances
#   on placement estimates. On run 9b's extracted routes sign-off read the
#   port registers up to 66.1 ps from the mean at SS, and the FF round of
#   the routed repair found hold misses of up to 51.5 ps on the input paths
#   into the west slices at the die's west edge, so their registers ran late
#   against the port budgets' reference register; the hold buffers it added
#   then missed setup at SS by 59.3 ps.
#   The tree cannot be made faster, so each subtree of the register tree
#   whose registers all stand at least a delay step before the latest port
#   register waits behind as many delay buffers as fit, from the root down,
#   so that each buffer delays as much of the tree as it can. A subtree that
#   also clocks a partition pin is left alone: the partition chains share
#   the root, and their own delay buffers follow the registers later.
proc balance_port_registers {ports round} {
    global port_delay_buffer port_delay_step
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrivals [register_arrivals]
    set anchor -1e30
    foreach name $ports {
        if {[dict exists $arrivals $name]} {
            set anchor [expr {max($anchor, [dict get $arrivals $name])}]
        }
    }
    if {$anchor < -1e29} {
        error "clock: no arrival at any of [llength $ports] port registers"
    }

    # Build the tree from the register clock pins up to the port: each net's
    # parent, driver and children, and the room that its registers leave
    set parent {}
    set driver {}
    set children {}
    set room {}
    set own_room {}
    set own_pins {}
    dict for {name arrival} $arrivals {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set net [$iterm getNet]
        set slack [expr {$anchor - $arrival}]
        set key [$net getName]
        dict set own_room $key [expr {[dict exists $own_room $key] ? min([dict get $own_room $key], $slack) : $slack}]
        dict lappend own_pins $key $name
        while {$net ne "NULL"} {
            set key [$net getName]
            dict set room $key [expr {[dict exists $room $key] ? min([dict get $room $key], $slack) : $slack}]
            if {[dict exists $parent $key]} {
                set net NULL
                continue
            }
            set source [net_driver $net]
            if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
                dict set parent $key ""
                dict set driver $key ""
                set net NULL
                continue
            }
            set above [[[$source getInst] findITerm A] getNet]
            dict set parent $key [$above getName]
            dict set driver $key [$source getInst]
            dict lappend children [$above getName] $key
            set net $above
        }
    }
    # Mark the nets with a load outside the register tree, then take each
    # subtree's least room and any such load up to its root
    set members {}
    foreach key [dict keys $parent] {
        dict set members $key 1
    }
    set foreign {}
    foreach key [dict keys $parent] {
        set net [$block findNet $key]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                dict set foreign $key 1
            } elseif {[is_buffer $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out eq "NULL" || ![dict exists $members [$out getName]]} {
                    dict set foreign $key 1
                }
            } elseif {![$master isSequential]} {
                # The tree builder's dummy loads drive nothing and stay in the leaf
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        dict set foreign $key 1
                    }
                }
            }
        }
    }
    proc subtree_fix {key} {
        upvar 1 children children room room foreign foreign
        set least [dict get $room $key]
        set outside [dict exists $foreign $key]
        if {[dict exists $children $key]} {
            foreach child [lsort -unique [dict get $children $key]] {
                lassign [subtree_fix $child] child_room child_outside
                set least [expr {min($least, $child_room)}]
                set outside [expr {$outside || $child_outside}]
            }
        }
        dict set room $key $least
        if {$outside} {
            dict set foreign $key 1
        }
        return [list $least $outside]
    }
    set roots [lmap key [dict keys $parent] {expr {[dict get $parent $key] eq "" ? $key : [continue]}}]
    foreach key $roots {
        subtree_fix $key
    }

    # From the roots down, delay each subtree by the whole steps its room
    # allows, and its children by what is left
    set queue [lmap key $roots {list $key 0.0}]
    set added 0
    set subtrees 0
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry key shift
        set left [expr {[dict get $room $key] - $shift}]
        set count 0
        if {![dict exists $foreign $key] && [dict get $driver $key] ne ""} {
            set count [expr {max(0, int(floor($left / $port_delay_step)))}]
        }
        if {$count > 0} {
            set inst [dict get $driver $key]
            lassign [$inst getLocation] x y
            set load [$inst findITerm A]
            for {set k 0} {$k < $count} {incr k} {
                incr ::clock_delay_index
                set load [clock_buffer_before $load $port_delay_buffer \
                    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] clkdly_port_$::clock_delay_index]
            }
            incr added $count
            incr subtrees
            set shift [expr {$shift + $count * $port_delay_step}]
        }

        # A net's own registers can have more room than a child allows, as
        # beside a repeater of slow loads, which left 11 port registers of a
        # leaf 62 ps early: put them behind a delay chain of their own
        if {![dict exists $foreign $key] && [dict exists $children $key] && [dict exists $own_room $key]} {
            set own_count [expr {max(0, int(floor(([dict get $own_room $key] - $shift) / $port_delay_step)))}]
            if {$own_count > 0} {
                set pins [lmap name [dict get $own_pins $key] {get_pins $name}]
                set sx 0.0
                set sy 0.0
                foreach pin $pins {
                    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                    set sx [expr {$sx + $x / double([llength $pins] * $dbu)}]
                    set sy [expr {$sy + $y / double([llength $pins] * $dbu)}]
                }
                incr ::clock_delay_index
                set name clkdly_port_$::clock_delay_index
                set made [insert_buffer -buffer_cell $port_delay_buffer -net [sta::find_net $key] -load_pins $pins \
                    -location [list $sx $sy] -buffer_name $name -net_name ${name}_net]
                set buffer [$block findInst [get_full_name $made]]
                if {$buffer eq "NULL"} {
                    error "clock: insert_buffer made no $name"
                }
                [[$buffer findITerm Y] getNet] setSigType CLOCK
                set load [$buffer findITerm A]
                for {set k 1} {$k < $own_count} {incr k} {
                    incr ::clock_delay_index
                    set load [clock_buffer_before $load $port_delay_buffer [list $sx $sy] clkdly_port_$::clock_delay_index]
                }
                puts [format "clock: %d registers of %s behind %d delay buffers of their own" [llength $pins] $key $own_count]
                incr added $own_count
                incr subtrees
            }
        }
        if {[dict exists $children $key]} {
            foreach child [lsort -unique [dict get $children $key]] {
                lappend queue [list $child $shift]
            }
        }
    }
    puts [format "clock: round %d lines the registers up at %.1f ps, the latest port register: %d delay buffers ahead of %d subtrees" \
        $round $anchor $added $subtrees]
    return $added
}

# Legalize an edit and reroute what it touched, then time on the new routes
proc reroute_clock_edit {script} {
    global_route -start_incremental
    uplevel 1 $script
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

proc after_global_route {} {
    global clock_slew_bound clock_sink_slew_bound
    set pins [partition_clock_pins]
    report_partition_clocks $pins [partition_targets $pins [partition_neighbours $pins]] "global routes"

    # Legalize once before any insert_buffer, which crashed in the placer's
    # legalCellPos (signal 8) in a session that had not run it
    reroute_clock_edit {}

    # Repeat the slow clock loads, twice at most, since a repeater's own input can be slow once rerouted
    for {set round 1} {$round <= 2} {incr round} {
        set made 0
        reroute_clock_edit {
            set made [repeat_slow_clock_loads]
        }
        if {$made == 0} {
            break
        }
    }

    # Line the register tree up at its latest port register, in rounds
    set ports [port_register_pins]
    report_port_registers $ports "global routes"
    for {set round 1} {$round <= 3} {incr round} {
        set added 0
        reroute_clock_edit {
            set added [balance_port_registers $ports $round]
        }
        report_port_registers $ports "global routes, round $round"
        if {$added == 0} {
            break
        }
    }

    # Set the partitions' delay again on the global routes
    report_partition_clocks $pins [balance_partition_clocks $pins global] "global routes, balanced"

    # Report what is still slow
    set left 0
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set slew [get_property [sta_pin $iterm] slew_max]
            if {[string is double -strict $slew] && $slew > [clock_pin_bound $iterm]} {
                puts [format "clock: %s/%s still at %.1f ps of slew" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
                incr left
            }
        }
    }
    puts "clock: $left clock pins over their bound ($clock_sink_slew_bound ps at a register, $clock_slew_bound elsewhere) on global routes"
    puts "clock: global routes after the clock plan, [slack_summary]"

    # Repair on the global routes, reroute, and time again, ahead of the
    # stage's own round. Repair judges its new buffers on the routes from
    # before, and the reroute can send a net another way: in a copy of the
    # ninth pass the stage's one round ended at +40.2 ps by its own estimate
    # and at -255.9 ps on the new routes, where lane 1's sts_idle ran 220 um
    # without a repeater from a buffer that repair had stood on the old route
    # across the policy. Each round here starts from the routes of the one
    # before.
    global groute_repair_rounds groute_slew_margin groute_setup_margin out_dir
    for {set round 1} {$round <= $groute_repair_rounds} {incr round} {
        legalize_edit global {
            repair_design_free -slew_margin $groute_slew_margin -cap_margin 10
            repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
        } -congestion $out_dir/reports/congestion_round$round.rpt
        puts "route: repair round $round on the global routes, [slack_summary]"
    }
}
