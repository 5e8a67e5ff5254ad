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

# Take each SRAM clock gate's clock input off the net, so that the tree
# builder sees registers only. The SRAM clock pins stay on their gates' nets.
set gate_clock_pins [sram_gate_clock_pins $macro_clock_pins]
foreach iterm $gate_clock_pins {
    $iterm disconnect
}
puts "clock: [llength $gate_clock_pins] SRAM clock gates held off the tree"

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
# Hang each gate's clock input on the net that feeds the nearest ungated leaf
# buffer, where a buffer of its own fed the SRAM before the clocks were gated.
# The SRAM is then clocked one gate delay after that tap, about 60 ps at SS
# for the ICGx4 against 25 ps for a leaf buffer.
set leaves [leaf_nets]
foreach iterm $gate_clock_pins {
    lassign [$iterm getAvgXY] found x y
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
        error "clock: no leaf net for [[$iterm getInst] getName]"
    }
    set parent [[[[lindex $best 1] getInst] findITerm A] getNet]
    $iterm connect $parent
    puts [format "clock: %s fed from %s beside leaf %s (%.1f um away)" [[$iterm getInst] getName] \
        [$parent getName] [[lindex $best 0] getName] [expr {$best_distance / 1000.0}]]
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
guard_sram_clock_gates
save_stage cts
