# Routed timing repair, fill and the final database

source flow/lib/common.tcl

# One corner a pass, as sign-off times them: the port budgets follow the
# register nearest the mean clock arrival, and with SS and FF loaded together
# that register differs, which read the lane's input paths 10 ps better than
# sign-off did. SS repairs setup, FF repairs hold, and both repair slew and
# capacitance.
set corner $::env(FINISH_CORNER)
set inputs [dict get {SS route FF eco} $corner]
read_db $out_dir/$inputs.odb
read_libs $corner
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set side [dict get {SS max FF min} $corner]

# Setup is repaired up to 12 ps, since sign-off picked another register
# near the mean clock arrival as the port budgets' reference and read the
# lane's input paths 9.9 ps worse than this session (-2.8 against +7.1 ps)
set target [dict get {SS 12 FF 0} $corner]

# Extract the routes and time on them. The extraction runs on a snapshot in
# a session of its own, since extract_parasitics drops the router's patches,
# and the repair route in this session then found most nets broken (DRT-0206).
proc time_routed {} {
    global out_dir corner threads
    set snapshot $out_dir/reports/finish_$corner.odb
    write_db $snapshot
    exec env EXTRACT_ODB=$snapshot EXTRACT_SPEF=$out_dir/reports/finish_$corner.spef \
        openroad -exit -no_splash -no_init -threads $threads flow/lib/extract.tcl >@ stdout 2>@ stderr
    read_spef $out_dir/reports/finish_$corner.spef
    file delete $snapshot
}

# Each net's pins and their cells, so that a round can tell which nets it changed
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
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Put a buffer beside the loads that the extracted routes leave over the
# slew limit, one for each net, since repair_design judges a net by its own
# wire estimate and passed the policy's reset nets at 343 ps against 320
proc split_slow_loads {} {
    global block out_dir
    set report $out_dir/reports/finish_slew.txt
    report_check_types -max_slew -violators -no_line_splits > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set pins_of [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        # Leave the clock network to its tree: the fifth pass of the top put a
        # split buffer on the clock root, between the port and the tree's root buffer
        if {[get_property $pin is_clock]} {
            puts "finish: left the slow clock pin [get_full_name $pin] to the tree"
            continue
        }
        dict lappend pins_of [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    dict for {net pins} $pins_of {
        set sx 0
        set sy 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set location [list [expr {$sx / [llength $pins] / double($dbu)}] [expr {$sy / [llength $pins] / double($dbu)}]]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $net] -load_pins $pins -location $location \
            -buffer_name slew_split_$index -net_name slew_split_net_$index
        incr index
    }
    puts "finish: split the slow loads of $index nets"
}

proc violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Reroute the nets that detailed routing left with markers, from fresh guides
proc reroute_marked {} {
    global block out_dir
    set report $out_dir/reports/route_drc.rpt
    if {[route_markers $report] == 0} {
        return
    }
    set channel [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL"} {
            error "finish: no net [string range $name 4 end] from the marker report"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }

        # Reconnect a pin, so that the incremental global route gives the
        # net new guides: with the wire alone destroyed, the first trial kept
        # the old guides and the same six markers
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    detailed_route -output_drc $out_dir/reports/finish_drc.rpt -verbose 1
    set markers [route_markers $out_dir/reports/finish_drc.rpt]
    puts "finish: rerouted [llength $names] nets with markers, $markers markers left"
    if {$markers > 0} {
        puts "finish: WARNING $markers DRC markers stay, for sign-off's routing check to judge, see $out_dir/reports/finish_drc.rpt"
    }
}
if {$corner eq "SS"} {
    reroute_marked
}

# Repair what the extracted routes still miss, in at most two rounds, and
# route only the nets that a round touched. Unchanged cells are locked
# around legalization, so that only new and resized cells move. Setup repair
# only swaps Vt and sizes cells: the incremental global route did not see the
# nets of swapped pins, which the detailed router then found broken
# (DRT-0206), and buffering stopped on the routes' parasitics (RSZ-0074).
file mkdir $out_dir/reports
set rounds [expr {[info exists finish_rounds] ? $finish_rounds : 2}]
for {set round 1} {$round <= $rounds} {incr round} {
    time_routed
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    lassign [violations] slews loads
    puts "finish: $corner round $round on extracted routes, [slack_summary], $slews slew and $loads capacitance violations"
    if {$slack >= $target && $slews == 0 && $loads == 0} {
        break
    }

    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set before [net_pins $block]
    global_route -start_incremental
    if {$slews > 0 || $loads > 0} {
        set held [expr {[info exists free_test_controls] ? [get_ports -quiet {scan_en test_mode}] : {}}]
        if {[llength $held]} {
            unset_case_analysis $held
        }
        repair_design -slew_margin 5 -cap_margin 5
        if {[llength $held]} {
            set_case_analysis 0 $held
        }
    }
    if {$slews > 0} {
        split_slow_loads
    }
    if {$slack < $target && $side eq "max"} {
        repair_timing -setup -setup_margin [expr {$target + 3}] -repair_tns 100 \
            -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
    }
    if {$slack < $target && $side eq "min"} {
        repair_timing -hold -hold_margin 5 -max_buffer_percent 10
    }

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
    puts "finish: $corner round $round rerouting $touched nets"
    global_route -end_incremental
    detailed_route -output_drc $out_dir/reports/finish_drc.rpt -verbose 1
    set markers [route_markers $out_dir/reports/finish_drc.rpt]
    puts "finish: $corner round $round detailed route left $markers markers"
    if {$markers > 0} {
        puts "finish: WARNING $markers DRC markers after the repair route, see $out_dir/reports/finish_drc.rpt"
    }
    if {$round == $rounds} {
        time_routed
        lassign [violations] slews loads
        puts "finish: $corner after round $round, [slack_summary], $slews slew and $loads capacitance violations"
    }
}

if {$corner eq "SS"} {
    save_stage eco
    exit
}

# Fill every free site with plain fillers of each Vt, since decap next to routed wires can break spacing
filler_placement [concat {*}[lmap vt $vt_list {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
guard_supply

save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
puts "finish: wrote $out_dir/final.def and $out_dir/final.v"

# Extract parasitics for the views and the reports
extract_routed $out_dir/final.spef
puts "finish: wrote $out_dir/final.spef"
