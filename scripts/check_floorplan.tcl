# Floorplan and scan check of a placed level

set block_name $::env(BLOCK)
set out_dir build/$block_name
source flow/lib/platform.tcl
source flow/$block_name/setup.tcl
source flow/lib/stitch.tcl

set database $out_dir/place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
    set database $::env(FLOORPLAN_DB)
}
puts "check: $block_name, $database"
if {![file exists $database]} {
    puts "check: FAIL no placed database $database"
    puts "0 passed, 1 failed"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply a deliberately wrong setting or edit, to show that the check catches it
if {[info exists ::env(FLOORPLAN_FAULT)]} {
    puts "check: sourcing $::env(FLOORPLAN_FAULT)"
    source $::env(FLOORPLAN_FAULT)
}

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "check: PASS $name ($detail)"
    } else {
        incr ::failed
        puts "check: FAIL $name: $detail"
    }
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization against the plan
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]] || [$master isBlock] && $level_name eq "top"} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set util [expr {100.0 * $used / $core_area}]
if {$level_name ne "top"} {
    source $out_dir/outline.tcl
    set low [expr {$planned_util - 0.5}]
    verdict utilization [expr {$util >= $low && $util <= 70.0}] \
        [format "placed %.1f%%, planned %.1f%% at the floorplan for 56%% routed, allowed %.1f to 70.0%%" $util $planned_util $low]
}

# Keep-outs: no standard cell within 2 um of a macro
set macros_found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros_found $inst
    }
}
set halo [expr {round(2.0 * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros_found {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders "[$inst getName] near [$macro getName]"
        }
    }
}
verdict keep_out [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside a 2 um halo: [lrange $intruders 0 4]" : "[llength $macros_found] macros, 2 um halo clear"}]

# Pin sides of the plan
proc side_of {bterm} {
    global die
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
                [expr {[$die xMax] - $x}] east [expr {$x - [$die xMin]}] west]
            set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
            return $best
        }
    }
    return unplaced
}
switch $level_name {
    lane {
        set sides {s_axis_* north m_axis_* north lkq_* east lkr_* east cfg_* east sts_* east}
    }
    policy {
        set sides {lkq0_* west lkr0_* west lkq1_* west lkr1_* west lkq2_* east lkr2_* east
                   lkq3_* east lkr3_* east rule_* south}
    }
    top {
        set sides {s*_axis_* west m*_axis_* east apb_* south irq south}
    }
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            incr counted
            set actual [side_of $bterm]
            if {$actual ne $side} {
                lappend wrong "$name on $actual, not $side"
            }
            break
        }
    }
}
verdict pin_sides [expr {[llength $wrong] == 0 && $counted > 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] pins: [lrange $wrong 0 4]" : "$counted pins on their planned edges"}]

# Macro orientation and flush placement
proc flush_edges {inst} {
    global core
    set box [$inst getBBox]
    set edges {}
    # Within one M4 pitch, to which the banks are snapped for their pins
    if {abs([$box yMax] - [$core yMax]) <= 48} { lappend edges north }
    if {abs([$box yMin] - [$core yMin]) <= 2} { lappend edges south }
    if {abs([$box xMax] - [$core xMax]) <= 2} { lappend edges east }
    if {abs([$box xMin] - [$core xMin]) <= 2} { lappend edges west }
    return $edges
}
set problems {}
switch $level_name {
    lane {
        foreach macro $macros_found {
            set master [[$macro getMaster] getName]
            set want [dict get {fakeram7_256x34 {R0 east} fakeregfile_128x64 {R0 north}} $master]
            if {[$macro getOrient] ne [lindex $want 0]} {
                lappend problems "[$macro getName] is [$macro getOrient]"
            }
            if {[lindex $want 1] ni [flush_edges $macro]} {
                lappend problems "[$macro getName] is not flush with the [lindex $want 1] core edge"
            }
        }
        if {[llength $macros_found] != 2} {
            lappend problems "[llength $macros_found] macros, not 2"
        }
    }
    policy {
        set row {}
        foreach macro $macros_found {
            if {[$macro getOrient] ne "R0"} {
                lappend problems "[$macro getName] is [$macro getOrient]"
            }
            if {"north" ni [flush_edges $macro]} {
                lappend problems "[$macro getName] is not flush with the north core edge"
            }
            lappend row [list [[$macro getBBox] xMin] [[$macro getBBox] xMax]]
        }
        # Gaps west of each bank, the first one to the core edge, spread evenly and at least 3 um
        set row [lsort -integer -index 0 $row]
        set gaps {}
        set previous [$core xMin]
        foreach span $row {
            lappend gaps [um [expr {[lindex $span 0] - $previous}]]
            set previous [lindex $span 1]
        }
        if {[llength $gaps]} {
            set narrowest [tcl::mathfunc::min {*}$gaps]
            set widest [tcl::mathfunc::max {*}$gaps]
            if {$narrowest < 3.0 || $widest - $narrowest > 0.06} {
                lappend problems [format "bank gaps from %.3f to %.3f um, planned even and at least 3 um" $narrowest $widest]
            }
        }
        if {[llength $macros_found] != 8} {
            lappend problems "[llength $macros_found] banks, not 8"
        }
    }
    top {
        set orients {u_lane0 R0 u_lane1 MX u_lane2 MY u_lane3 R180 u_policy R0}
        dict for {name orient} $orients {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend problems "no $name"
            } elseif {[$inst getOrient] ne $orient} {
                lappend problems "$name is [$inst getOrient], not $orient"
            }
        }
        # Gaps between neighbours and to the die edge
        set boxes {}
        foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_policy} {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                dict set boxes $name [$inst getBBox]
            }
        }
        proc gap_of {a b axis} {
            if {$axis eq "x"} {
                return [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
            }
            return [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
        }
        set pairs {u_lane0 u_policy x u_lane1 u_policy x u_policy u_lane2 x u_policy u_lane3 x u_lane0 u_lane1 y u_lane2 u_lane3 y}
        foreach {a b axis} $pairs {
            if {[dict exists $boxes $a] && [dict exists $boxes $b]} {
                set gap [gap_of [dict get $boxes $a] [dict get $boxes $b] $axis]
                if {$gap > 10.0 || $gap < 0} {
                    lappend problems [format "gap %s to %s is %.2f um" $a $b $gap]
                }
            }
        }
        set edges {west {u_lane0 u_lane1} east {u_lane2 u_lane3} north {u_lane0 u_policy u_lane2} south {u_lane1 u_policy u_lane3}}
        dict for {edge names} $edges {
            foreach name $names {
                if {![dict exists $boxes $name]} {
                    continue
                }
                set box [dict get $boxes $name]
                set distance [um [dict get [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]] $edge]]
                if {$distance < 0 || $distance > 10.0} {
                    lappend problems [format "%s stands %.2f um from the %s die edge" $name $distance $edge]
                }
            }
        }
    }
}
verdict macros [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] problems: [join [lrange $problems 0 5] {; }]" : "[llength $macros_found] macros placed as planned"}]

# Die aspect of the top
if {$level_name eq "top"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    verdict aspect [expr {$aspect >= 1.8 && $aspect <= 2.2}] \
        [format "die %.3f x %.3f um, aspect %.2f, planned 1.8 to 2.2" [um [$die dx]] [um [$die dy]] $aspect]
}

# Next scan flop or the scan output, looked for through repair buffers
proc next_in_chain {net output} {
    set nets [list $net]
    set visited {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        if {$output ne "NULL" && [$output getNet] eq $net} {
            return [list port $output]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return {none {}}
}

# Scan chains: count, one clock each, never ending on a synchronizer's first stage
set flops {}
set clock_of {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set clock_of $inst [clock_port_of [$inst findITerm CLK]]
    }
}
set firsts [first_stages $flops $clock_of $async_ports]
set problems {}
set chain_count 0
set seen {}
dict for {clock indices} $scan_chains {
    foreach index $indices {
        set port [$block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "scan_in\[$index\] drives nothing"
            continue
        }
        set output [$block findBTerm "scan_out\[$index\]"]
        set net [$port getNet]
        set chain {}
        set ended 0
        while {[llength $chain] <= [llength $flops]} {
            lassign [next_in_chain $net $output] kind next
            if {$kind eq "flop"} {
                lappend chain $next
                set net [[$next findITerm QN] getNet]
            } elseif {$kind eq "port"} {
                set ended 1
                break
            } else {
                lappend problems "chain $index breaks after [llength $chain] flops"
                break
            }
        }
        if {!$ended} {
            continue
        }
        incr chain_count
        set clocks [lsort -unique [lmap flop $chain {dict get $clock_of $flop}]]
        if {[llength $clocks] != 1 || [lindex $clocks 0] ne $clock} {
            lappend problems "chain $index mixes clocks {$clocks}, planned $clock"
        }
        if {[llength $chain] && [lindex $chain end] in $firsts} {
            lappend problems "chain $index ends on synchronizer first stage [[lindex $chain end] getName]"
        }
        foreach flop $chain {
            dict incr seen $flop
        }
    }
}
set planned [llength [concat {*}[dict values $scan_chains]]]
if {$chain_count != $planned} {
    lappend problems "$chain_count complete chains, planned $planned"
}
if {[dict size $seen] != [llength $flops]} {
    lappend problems "[expr {[llength $flops] - [dict size $seen]}] scan flops on no chain"
}
verdict scan_chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "$chain_count chains over [llength $flops] flops, [llength $firsts] first stages kept off chain ends"}]

# Whether a net reaches an instance pin, directly or through buffers, going
# from each buffer's input to its output (forward) or back
proc connected_through_buffers {net target forward} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {$iterm eq $target || ([$iterm getInst] eq [$target getInst] && [[$iterm getMTerm] getName] eq [[$target getMTerm] getName])} {
                return 1
            }
            # Follow each buffer one way only, or a net with two buffers in a
            # row leads back where it came from
            set side [expr {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {$side && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set inst [$iterm getInst]
                foreach other [$inst getITerms] {
                    if {$other ne $iterm && [$other getSigType] eq "SIGNAL"} {
                        set next [$other getNet]
                    }
                }
            }
        }
        set net $next
    }
    return 0
}

# Partition chains at the top go straight to their pins
if {$level_name eq "top"} {
    set problems {}
    foreach {instance base} {u_lane0 0 u_lane1 4 u_lane2 8 u_lane3 12 u_policy 16} {
        for {set bit 0} {$bit < 4} {incr bit} {
            foreach {direction pin} {in scan_in out scan_out} {
                set port [$block findBTerm "scan_${direction}\[[expr {$base + $bit}]\]"]
                set inst [$block findInst $instance]
                if {$port eq "NULL" || $inst eq "NULL"} {
                    lappend problems "missing scan_${direction}\[[expr {$base + $bit}]\] or $instance"
                    continue
                }
                if {![connected_through_buffers [$port getNet] [$inst findITerm "$pin\[$bit\]"] [expr {$direction eq "in"}]]} {
                    lappend problems "scan_${direction}\[[expr {$base + $bit}]\] does not reach $instance/$pin\[$bit\]"
                }
            }
        }
    }
    verdict partition_chains [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "20 partition chains wired to their pins"}]
}

# Routing layers: the flow's setting and every pin and wire against the level's limit
set limits_file signoff/$level_name.limits.toml
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits -> limit_layer]} {
    error "check: no routing top_layer in $limits_file"
}
set tech [[ord::get_db] getTech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> supply_layer
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set problems {}
if {[[$tech findLayer $max_layer] getRoutingLevel] > $limit_level} {
    lappend problems "flow setting max_layer $max_layer is above $limit_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
                    lappend problems "supply [$net getName] on [$layer getName]"
                    break
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
                lappend problems "net [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
verdict routing_layers [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 5] "; "] : "signals up to $max_layer (limit $limit_layer), supply up to $supply_layer"}]

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
