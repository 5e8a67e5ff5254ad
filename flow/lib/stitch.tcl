# Scan chain stitching

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Net that feeds an input pin, looked at through buffers and inverters
proc source_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
            return [list flop $inst]
        } else {
            return [list logic $inst]
        }
    }
    return {}
}

# A synchronizer's first stage takes its D straight from an asynchronous port or another clock's flop
proc first_stages {flops clock_of async_ports} {
    set found {}
    foreach flop $flops {
        set source [source_of [[$flop findITerm D] getNet]]
        lassign $source kind what
        if {$kind eq "port" && $what in $async_ports} {
            lappend found $flop
        } elseif {$kind eq "flop" && [dict exists $clock_of $what]
                  && [dict get $clock_of $what] ne [dict get $clock_of $flop]} {
            lappend found $flop
        }
    }
    return $found
}

# Order flops in bands across the core, serpentine, so that each chain stays local
proc order_by_place {flops chains} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend keyed [list $flop $x $y]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set count [llength $keyed]
    set ordered {}
    set per_chain [expr {int(ceil($count / double($chains)))}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $keyed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set rows {}
        foreach entry $band {
            dict lappend rows [expr {[lindex $entry 2] / 5000}] $entry
        }
        set members {}
        set forward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set line [lsort -integer -index 1 [dict get $rows $row]]
            if {!$forward} {
                set line [lreverse $line]
            }
            foreach entry $line {
                lappend members [lindex $entry 0]
            }
            set forward [expr {!$forward}]
        }
        lappend ordered $members
    }
    return $ordered
}

proc stitch_chains {scan_chains async_ports} {
    set block [ord::get_db_block]
    set flops {}
    set clock_of {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
            dict set clock_of $inst [clock_port_of [$inst findITerm CLK]]
        }
    }
    set firsts [first_stages $flops $clock_of $async_ports]
    puts "stitch: [llength $flops] scan flops, [llength $firsts] synchronizer first stages"

    dict for {clock indices} $scan_chains {
        set members {}
        foreach flop $flops {
            if {[dict get $clock_of $flop] eq $clock} {
                lappend members $flop
            }
        }
        set chains [order_by_place $members [llength $indices]]
        foreach index $indices chain $chains {
            set scan_input [$block findBTerm "scan_in\[$index\]"]
            set scan_output [$block findBTerm "scan_out\[$index\]"]
            if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
                error "stitch: no port scan_in\[$index\] or scan_out\[$index\]"
            }

            # End the chain at whichever end of its band lies nearer its scan_out
            # pin, since scan_out is timed in func mode too and the top's first
            # placement missed it by 49 ps over a wire across the die
            set pin [$scan_output getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            lassign [[lindex $chain 0] getLocation] first_x first_y
            lassign [[lindex $chain end] getLocation] last_x last_y
            if {abs($first_x - $pin_x) + abs($first_y - $pin_y) < abs($last_x - $pin_x) + abs($last_y - $pin_y)} {
                set chain [lreverse $chain]
            }

            # Move a synchronizer's first stage away from the chain's end
            set last [expr {[llength $chain] - 1}]
            for {set position $last} {$position >= 0 && [lindex $chain $position] in $firsts} {incr position -1} {}
            if {$position < 0} {
                error "stitch: chain $index holds only synchronizer first stages"
            }
            if {$position != $last} {
                set keep [lindex $chain $position]
                set chain [lreplace $chain $position $position]
                lappend chain $keep
            }

            set previous [$scan_input getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in_$index"]
                $scan_input connect $previous
            }
            foreach flop $chain {
                set si [$flop findITerm SI]
                $si disconnect
                $si connect $previous
                set previous [[$flop findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                    [$flop findITerm QN] connect $previous
                }
            }
            # Rename the port's old net, a tie that may still feed other loads,
            # so the written netlist does not show the port with two drivers
            set old_net [$scan_output getNet]
            $scan_output disconnect
            if {$old_net ne "NULL" && [$old_net getName] eq [$scan_output getName]} {
                $old_net rename "scan_out_${index}_tie"
            }
            $scan_output connect $previous
            puts "stitch: chain $index on $clock, [llength $chain] flops"
        }
    }

    # Drop tie cells left driving nothing
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
