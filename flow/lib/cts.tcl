# Clock tree and timing repair

source flow/lib/common.tcl

# Build the tree at SS alone, since the builder finds no master for a fast-corner dummy load (CTS-0118)
read_db $out_dir/place.odb
read_libs SS
read_constraints func
source $platform_dir/setRC.tcl
source flow/$block_name/clock.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]

# Take the macro clock pins off the net, so that the tree builder sees registers only
set macro_clock_net {}
foreach iterm $macro_clock_pins {
    dict set macro_clock_net $iterm [$iterm getNet]
    $iterm disconnect
}
puts "clock: [llength $macro_clock_pins] macro clock pins held off the tree"

# Build the register tree
# Keep leaf clusters small, since the automatic choice (30 sinks, 50 um) left two clock pins at 62 ps of slew at TT, over the limit of 60
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] -sink_clustering_enable \
    -sink_clustering_size 14 -sink_clustering_max_diameter 40 -repair_clock_nets -apply_ndr none

# Whether a clock net reaches its port through buffers alone, with no clock gate on the way
proc ungated {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Hang each macro clock pin on the nearest ungated leaf buffer of the tree
proc leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$driver ne "NULL" && $sinks > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]] && [ungated $net]} {
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}
# Give each macro a clock buffer of its own beside its clock pins, fed from
# the net that feeds the nearest leaf buffer. An SRAM clock pin loads 25 fF,
# fifty times a flop's, and hung on a leaf net it took that net's flops to
# 77 ps of slew at TT (limit 60) in the lane's second run; as a sibling of the
# leaf buffer the macro is clocked at about the leaf flops' time.
set leaves [leaf_nets]
set pins_of_macro [dict create]
foreach iterm $macro_clock_pins {
    dict lappend pins_of_macro [$iterm getInst] $iterm
}
set macro_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set index 0
dict for {inst iterms} $pins_of_macro {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $iterms]}]
    set y [expr {$sy / [llength $iterms]}]
    set best {}
    set best_distance 1e18
    foreach leaf $leaves {
        lassign [[lindex $leaf 1] getAvgXY] found lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    if {$best eq ""} {
        error "clock: no leaf net for [$inst getName]"
    }
    set parent [[[[lindex $best 1] getInst] findITerm A] getNet]
    # Stand the buffer 3 um outside the macro edge nearest the pins; detailed placement legalizes it
    set box [$inst getBBox]
    set margin 3000
    set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] gap bx by
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    $buffer setLocation [expr {int($bx)}] [expr {int($by)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    puts [format "clock: %s on clkbuf_macro_%d, fed from %s beside leaf %s (%.1f um away)" [$inst getName] $index \
        [$parent getName] [[lindex $best 0] getName] [expr {$best_distance / 1000.0}]]
    incr index
}
global_connect

# A level's own step on the built tree (the top's partition clock pins)
if {[llength [info procs after_clock_tree]]} {
    after_clock_tree
}

# Read the SDC again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree
file mkdir $out_dir/reports
set report $out_dir/reports/cts_tree.txt
set channel [open $report w]
puts $channel "Clock tree at SS, func mode, placement parasitics"
close $channel
report_clock_skew >> $report
report_clock_latency >> $report
report_clock_skew
puts "clock: tree built, [slack_summary]"

detailed_placement
guard_supply
save_stage cts
