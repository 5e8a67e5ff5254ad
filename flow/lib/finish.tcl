# Routed timing repair

source flow/lib/common.tcl
source flow/lib/edit.tcl

# One corner a pass, as sign-off times them: the port budgets follow the
# register nearest the mean clock arrival, and with SS and FF loaded together
# that register differs, which read the lane's input paths 10 ps better than
# sign-off did. SS repairs setup, FF repairs hold, and both repair slew and
# capacitance.
set corner $::env(FINISH_CORNER)
set inputs [dict get {SS route FF finish_ss} $corner]
open_routed $out_dir/$inputs.odb $corner
set block [ord::get_db_block]
set side [dict get {SS max FF min} $corner]

# Setup is repaired up to 12 ps, since sign-off picked another register
# near the mean clock arrival as the port budgets' reference and read the
# lane's input paths 9.9 ps worse than this session (-2.8 against +7.1 ps).
# A level's setup may raise the targets (finish_targets); hold is repaired
# 5 ps beyond its target.
set targets [expr {[info exists finish_targets] ? $finish_targets : {SS 12 FF 0}}]
set target [dict get $targets $corner]

# Put a buffer beside the loads that the extracted routes leave over the
# slew limit, one for each net, since repair_design judges a net by its own
# wire estimate and passed the policy's reset nets at 343 ps against 320
proc split_slow_loads {} {
    global block out_dir
    set pins_of [slow_input_pins $out_dir/reports/finish_slew.txt finish:]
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

# Route the nets with markers again, on new guides
proc reroute_marked {} {
    global out_dir
    set report $out_dir/reports/route_drc.rpt
    if {[route_markers $report] == 0} {
        return
    }
    set channel [open $report]
    set names [lmap name [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]] {string range $name 4 end}]
    close $channel
    set result [legalize_edit routed {} -tag finish: -nets $names -drc $out_dir/reports/finish_drc.rpt]
    puts "finish: rerouted [llength $names] nets with markers, [dict get $result markers] markers left"
}
file mkdir $out_dir/reports
if {$corner eq "SS"} {
    reroute_marked
}

# Repair what the extracted routes still miss, in at most two rounds, and
# route only the nets that a round touched. Setup repair only swaps Vt and
# sizes cells: with pin swaps the repair route found nets broken (DRT-0206),
# and buffering stopped on the routes' parasitics (RSZ-0074).
set rounds [expr {[info exists finish_rounds] ? $finish_rounds : 2}]
for {set round 1} {$round <= $rounds} {incr round} {
    time_routed finish_$corner
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    lassign [violations] slews loads
    puts "finish: $corner round $round on extracted routes, [slack_summary], $slews slew and $loads capacitance violations"
    if {$slack >= $target && $slews == 0 && $loads == 0} {
        break
    }

    set result [legalize_edit routed {
        if {$slews > 0 || $loads > 0} {
            repair_design_free -slew_margin 5 -cap_margin 5
        }
        if {$slews > 0} {
            split_slow_loads
        }
        if {$slack < $target && $side eq "max"} {
            repair_timing -setup -setup_margin [expr {$target + 3}] -repair_tns 100 \
                -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
        }
        if {$slack < $target && $side eq "min"} {
            repair_timing -hold -hold_margin [expr {$target + 5}] -max_buffer_percent 10
        }
    } -tag "finish: $corner round $round" -drc $out_dir/reports/finish_drc.rpt]
    guard_clock_free [dict get $result added]
    if {$round == $rounds} {
        time_routed finish_$corner
        lassign [violations] slews loads
        puts "finish: $corner after round $round, [slack_summary], $slews slew and $loads capacitance violations"
    }
}

# The FF pass ends the stage. Its last extraction holds the final routes, and
# the ECO stage starts from it.
if {$corner eq "SS"} {
    save_stage finish_ss
    exit
}
save_stage finish
file copy -force $out_dir/reports/finish_FF.spef $out_dir/finish.spef
puts "finish: wrote $out_dir/finish.spef"
