# Lane ECO on the routed database

source flow/lib/common.tcl

set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/lane"}]
set reports $out_dir/reports
file mkdir $reports

# Time the base on its own parasitics
open_timed $base_dir/final.odb func
read_spef $base_dir/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: base, [slack_summary]"

# Write the base netlist and its cell places for the patch finder
write_verilog $reports/base.v
set channel [open $reports/base_places.txt w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $channel "[$inst getName] $x $y"
}
close $channel

# Build the patch at the revision's cut points, and prove it against the patched synthesis
set base_rtl [lsort [glob rtl/common/*.sv rtl/lane/*.sv]]
set base_rtl [lsearch -all -inline -not -glob $base_rtl *_model.sv]
set liberty [concat [cell_libs SS] [lmap macro $macros {string cat $lib_dir/$macro.lib}]]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/lane/eco_cones.py --patched $out_dir/synth.v --layout $reports/base.v \
    --old-rtl {*}$base_rtl --new-rtl {*}$rtl_files --locations $reports/base_places.txt \
    --liberty {*}$liberty --ignore-ports {scan_out\[\d+\]} --out $reports/edits.tcl >@ stdout 2>@ stderr
source $reports/edits.tcl

# Each net's pins and their cells, so that the ECO can tell which nets it changed
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@$x,$y"
        }
        foreach bterm [$net getBTerms] {
            lappend names "port:[$bterm getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Free the sites, and keep the starting cells and masters
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_pins $block]

# Route the changed nets on M2 to M5 alone. The top routes its own M6 across
# the lane between the base lane's M6 shapes, so the lane's M6 must stay the
# base's exactly.
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental

# Add the new nets, the new registers as scan flops, and the new cells
set db [ord::get_db]
set added {}
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
set scan_enable [find_net $block scan_en]
set flops {}
foreach entry $eco_flops {
    lassign $entry name master output siblings
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        error "eco: new register $name is a $master, which has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    [$flop findITerm QN] connect [find_net $block $output]
    [$flop findITerm SE] connect $scan_enable
    lappend added $flop
    lappend flops [list $flop $siblings]
}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [find_net $block $net]
    }
    lappend added $inst
}

# Move each edited pin to its new net
foreach entry $eco_edits {
    lassign $entry name pin net
    if {$name eq ""} {
        set bterm [$block findBTerm $pin]
        $bterm disconnect
        $bterm connect [find_net $block $net]
    } else {
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm disconnect
        $iterm connect [find_net $block $net]
    }
}
puts "eco: [llength $eco_cells] cells and [llength $eco_flops] flops added, [llength $eco_edits] pins moved"

# Sweep the logic that drives nothing now
set swept {}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(SDFH|ICG|TAPCELL|FILLER|DFF|TIE)} [$master getName]]} {
            continue
        }
        set outputs {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend outputs $net
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set loaded 1
            }
        }
        # Cells with no output net, such as the clock tree's dummy loads, stay
        if {$loaded || $outputs eq ""} {
            continue
        }
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
        set changed 1
    }
}
puts "eco: swept [llength $swept] dead cells"

# A placed cell's centre, in database units
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place new cells at the mean of the cells they connect to, a few times
# over, so that chains of new cells settle between their placed ends
proc neighbours_mean {inst places} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "scan_en"} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            if {[dict exists $places $peer]} {
                lassign [dict get $places $peer] x y
            } elseif {[$peer getPlacementStatus] ne "NONE"} {
                lassign [centre $peer] x y
            } else {
                continue
            }
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

set places [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
        set mean [neighbours_mean $inst $places]
        if {$mean ne ""} {
            dict set places $inst $mean
        }
    }
}

# Hang each new flop on the clock leaf of its nearest register on the same
# clock, and put it in that register's chain, just ahead of it
foreach entry $flops {
    lassign $entry flop siblings
    lassign [dict get $places $flop] fx fy
    set best NULL
    foreach name $siblings {
        set sibling [$block findInst $name]
        lassign [centre $sibling] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $sibling
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no register of the layout shares the clock of [$flop getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    set buffer ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [[$iterm getInst] getName]
        }
    }
    set next_si [$best findITerm SI]
    set previous [$next_si getNet]
    $next_si disconnect
    $next_si connect [[$flop findITerm QN] getNet]

    # Feed the new flop's scan input through an inverter. Every scan flop
    # shifts through QN, so one more flop would invert the whole chain.
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] "eco_scan_inverter_[llength $added]"]
    set scan_net [odb::dbNet_create $block "eco_scan_net_[llength $added]"]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $scan_net
    [$flop findITerm SI] connect $scan_net
    lappend added $inverter
    dict set places $inverter [list $fx $fy]
    puts [format "eco: new flop %s on clock net %s, driven by %s, beside %s (%.1f um)" [$flop getName] \
        [$leaf getName] $buffer [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Place the new cells with every other cell locked, so that only they move
foreach inst $added {
    if {![dict exists $places $inst]} {
        error "eco: [$inst getName] connects to no placed cell"
    }
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far legalization moved the new cells from their targets
set farthest 0
set farthest_name ""
foreach inst $added {
    lassign [dict get $places $inst] x y
    lassign [centre $inst] cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [$inst getName]
    }
}
puts [format "eco: legalization moved new cells at most %.2f um (%s)" $farthest $farthest_name]

# Trace each new flop's chain back to its scan input
foreach entry $flops {
    set flop [lindex $entry 0]
    set position 1
    set net [[$flop findITerm SI] getNet]
    set chain ""
    while {$chain eq ""} {
        foreach bterm [$net getBTerms] {
            set chain [$bterm getName]
        }
        if {$chain ne ""} {
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "eco: the chain of [$flop getName] has no driver at [$net getName]"
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr position
            set net [[$inst findITerm SI] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    lassign [centre $flop] x y
    puts [format "eco: new flop %s at (%.2f, %.2f) um, scan position %d from %s" [$flop getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $position $chain]
}

# Route again every net whose pins changed or moved
set after [net_pins $block]
set touched 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: rerouting $touched nets"
global_route -end_incremental

# A via's boxes on one layer, placed at (x, y)
proc via_boxes {via layer x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

# The offsets of a wire's RECT patch, found by its place among the wire's
# patches (opcode 14 in the wire's data), since the decoder's getRect cannot
# be called from Tcl
proc patch_offsets {wire ordinal} {
    set count 0
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14 && [incr count] == $ordinal} {
            return [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
        }
    }
    error "eco: a wire of [[$wire getNet] getName] has no patch $ordinal"
}

# Every shape on one layer: wires, vias and patches of the routed nets, and
# the straps with their vias
proc layer_boxes {block layer} {
    set half [expr {[[[$block getTech] findLayer $layer] getWidth] / 2}]
    set boxes {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] x y
                    lappend boxes {*}[via_boxes $via $layer $x $y]
                } elseif {[[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set on ""
        set previous {}
        set patches 0
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                set on [[$decoder getLayer] getName]
                set previous {}
            } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
                if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y extension
                } else {
                    lassign [$decoder getPoint] x y
                    set extension $half
                }
                if {$on eq $layer && $previous ne {}} {
                    lassign $previous px py pe
                    set reach [expr {max($extension, $pe)}]
                    lappend boxes [list [expr {min($px, $x) - $reach}] [expr {min($py, $y) - $reach}] \
                        [expr {max($px, $x) + $reach}] [expr {max($py, $y) + $reach}]]
                }
                set previous [list $x $y $extension]
            } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
                set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $previous x y
                lappend boxes {*}[via_boxes $via $layer $x $y]
                set on [[$decoder getLayer] getName]
                set previous [list $x $y $half]
            } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
                incr patches
                if {$on eq $layer} {
                    lassign [patch_offsets $wire $patches] x0 y0 x1 y1
                    lassign $previous x y
                    lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
                }
            }
        }
    }
    return [lsort -unique $boxes]
}

# Block one layer everywhere but within a margin of its shapes. The blockages
# are swept up the die in bands, and a free span that goes on unchanged into
# the next band grows instead of starting a new blockage.
proc block_free_space {block layer margin_x margin_y} {
    set die [$block getDieArea]
    set left [$die xMin]
    set right [$die xMax]
    set kept {}
    set edges [list [$die yMin] [$die yMax]]
    foreach box [layer_boxes $block $layer] {
        lassign $box x0 y0 x1 y1
        set y0 [expr {max($y0 - $margin_y, [$die yMin])}]
        set y1 [expr {min($y1 + $margin_y, [$die yMax])}]
        lappend kept [list [expr {$x0 - $margin_x}] $y0 [expr {$x1 + $margin_x}] $y1]
        lappend edges $y0 $y1
    }
    set kept [lsort -integer -index 1 $kept]
    set edges [lsort -integer -unique $edges]
    set tech_layer [[$block getTech] findLayer $layer]
    set blockages {}
    set open [dict create]
    set next 0
    set active {}
    foreach bottom [lrange $edges 0 end-1] {
        while {$next < [llength $kept] && [lindex $kept $next 1] <= $bottom} {
            lappend active [lindex $kept $next]
            incr next
        }
        set active [lmap box $active {expr {[lindex $box 3] > $bottom ? $box : [continue]}}]
        set spans {}
        set x $left
        foreach box [lsort -integer -index 0 $active] {
            lassign $box x0 y0 x1
            if {$x0 > $x} {
                lappend spans "$x $x0"
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $right} {
            lappend spans "$x $right"
        }
        set still [dict create]
        foreach span $spans {
            dict set still $span [expr {[dict exists $open $span] ? [dict get $open $span] : $bottom}]
        }
        dict for {span start} $open {
            if {![dict exists $still $span]} {
                lassign $span x0 x1
                lappend blockages [odb::dbObstruction_create $block $tech_layer $x0 $start $x1 $bottom]
            }
        }
        set open $still
    }
    dict for {span start} $open {
        lassign $span x0 x1
        lappend blockages [odb::dbObstruction_create $block $tech_layer $x0 $start $x1 [$die yMax]]
    }
    return $blockages
}

# Give the detailed router the level's top layer again. The untouched nets
# keep their guides on M6, and a lower top layer stops the router at them
# (DRT-0155), while the new guides end at M5.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Block M6 outside its present shapes for the detailed route, because the
# router leaves its guides where a path is short of room (guides on M2 to M5
# alone gave 61 new M6 shapes on 18 nets). The margin keeps the wide spacing
# (0.072 um) from every shape and leaves no room for a wire beside or beyond
# one. The blockages are removed before the database is written.
set blockages [block_free_space $block M6 [expr {$dbu / 10}] [expr {$dbu * 76 / 1000}]]
puts "eco: M6 blocked outside its shapes by [llength $blockages] blockages"
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set markers [route_markers $reports/eco_drc.rpt]
puts "eco: detailed route left $markers markers"
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# Fill the rows again
filler_placement [concat {*}[lmap vt $vt_list {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
guard_supply
guard_sram_clock_gates

# Count what changed against the base
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: [llength $added] cells added, $resized resized, [llength $swept] swept, $touched nets rerouted"

save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
puts "eco: wrote $out_dir/final.def and $out_dir/final.v"

# Extract, and time the result as the base was timed
extract_routed $out_dir/final.spef
puts "eco: wrote $out_dir/final.spef"
read_spef $out_dir/final.spef
puts "eco: after, [slack_summary]"
