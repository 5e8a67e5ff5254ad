# Routed ECO: the last timing and slew fixes on the finished database
#
# Two kinds of change, found on the extracted routes at SS:
# * an input pin whose slew is over the limit, or a partition input over
#   eco_partition_slew (ps), gets a buffer halfway along its net from the
#   driver, since the setup check of a partition's view rises with the slew
#   at its pin;
# * setup repair with every move, where the routed repair only resizes.
# Unchanged cells stay locked, the touched nets are routed again, the rows
# are filled again and the database is extracted.

source flow/lib/common.tcl

set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$out_dir/final.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$out_dir/final.spef"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : $out_dir}]
set partition_slew [expr {[info exists eco_partition_slew] ? $eco_partition_slew : 150.0}]
file mkdir $eco_out/reports

read_db $eco_in
read_libs SS
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_propagated_clock [all_clocks]
read_spef $eco_spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: before, [slack_summary]"

# Each net's pins and their cells, so that the ECO can tell which nets it changed
proc eco_net_pins {block} {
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
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The fillers go first, so that new cells find free sites
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [eco_net_pins $block]

# Slow input pins: the slew violators, and partition inputs over the partition limit
set targets {}
report_check_types -max_slew -violators -no_line_splits > $eco_out/reports/eco_slew.txt
set channel [open $eco_out/reports/eco_slew.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        # A clock branch is the clock plan's to buffer
        set db_net [[sta::sta_to_db_pin $pin] getNet]
        if {$db_net ne "NULL" && [$db_net getSigType] ne "CLOCK"} {
            lappend targets [get_full_name $pin]
        } else {
            puts "eco: left the slow clock pin $name to the clock plan"
        }
    }
}
close $channel
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || [get_property $pin is_clock]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $partition_slew} {
            lappend targets [get_full_name $pin]
        }
    }
}
set targets [lsort -unique $targets]
set index 0
foreach name $targets {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
        puts "eco: $name has no driving cell, left alone"
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    set location [list [expr {($px + $dx) / 2.0 / $dbu}] [expr {($py + $dy) / 2.0 / $dbu}]]
    puts [format "eco: %s at %.1f ps of slew, a buffer at (%.1f, %.1f) um, %.1f um from %s" $name \
        [get_property $pin slew_max] {*}$location [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}] \
        [get_full_name $driver]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $pin -location $location \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    incr index
}
puts "eco: buffered $index slow inputs"
repair_timing -setup -setup_margin 5 -repair_tns 100
puts "eco: after setup repair, [slack_summary]"

# Legalize the new cells alone, then route the nets that changed
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -start_incremental
set after [eco_net_pins $block]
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
detailed_route -output_drc $eco_out/reports/eco_drc.rpt -verbose 1
set markers [route_markers $eco_out/reports/eco_drc.rpt]
puts "eco: detailed route left $markers markers"

# Fill again, as the finish stage does
filler_placement [concat {*}[lmap vt $vt_list {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
guard_supply

write_db $eco_out/final.odb
write_def $eco_out/final.def
write_verilog $eco_out/final.v
extract_routed $eco_out/final.spef
read_spef $eco_out/final.spef
puts "eco: after, [slack_summary]"
puts "eco: wrote $eco_out/final.odb, final.def, final.v and final.spef"
