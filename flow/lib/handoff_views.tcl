# Timing model and abstract of the engine

source flow/lib/handoff.tcl

# One corner a session, since several loaded at once give every view the slow clock-to-output
set corner $::env(HANDOFF_CORNER)
open_top $corner

# Leave the port driver out of the arcs, since the chip counts it on its own side
set ::sdc_driver ""
read_top_sdc func

set view $handoff_out/jre_top_$corner.lib
file delete -force $view
write_timing_model -library_name jre_top_$corner $view.writer
puts "handoff: wrote the timing model of jre_top at $corner"
set channel [open $view.writer]
set text [read $channel]
close $channel
file delete $view.writer

# Check that the model is in the session's units, ps and fF
if {![regexp {\n  time_unit +: "1ps";} $text] || ![regexp {\n  capacitive_load_unit \(1,fF\);} $text]} {
    error "handoff: $view is not in ps and fF"
}

# Take each clock's insertion delay as its registers' mean arrival. The
# writer spans every sink, and the port budgets of the SDC count from the
# register nearest that mean.
set insertions {}
foreach clock {clk apb_pclk} {
    dict set insertions $clock [format %.5f [mean_clock_arrival $clock]]
    puts "handoff: $clock insertion delay [dict get $insertions $clock] ps"
}

# Measure setup and hold at each input port, in ps, from its worst slack
# with the given slew. Setup still lacks the capturing clock's period, which
# is added once the model names that clock.
proc port_checks {ports slew} {
    set_input_transition $slew $ports
    set checks {}
    foreach port $ports {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach {type side} {hold min setup max} {
            foreach edge {rise fall} {
                set slack [get_property $port slack_${side}_$edge]
                set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
                if {![string is double -strict $slack] || abs($slack) > 1e6 || $path eq "NULL"} {
                    continue
                }
                set arrival [expr {[$path arrival] * 1e12}]
                dict set checks $name $type $edge \
                    [expr {$type eq "hold" ? $arrival - $slack : -$slack - $arrival}]
            }
        }
    }
    return $checks
}

# Replace the writer's setup and hold values, which leave out the SDC's
# derates and take every input at zero slew, with tables over the input's
# slew. They are measured without clock uncertainty, which the chip applies
# itself, and without reconvergence pessimism removal, since the port
# budgets launch from a register whose clock the chip does not share.
set ::sta_crpr_enabled 0
set_false_path -to [all_outputs]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set periods {}
foreach clock [all_clocks] {
    dict set periods [get_full_name $clock] [get_property $clock period]
}

# Keep the ports that reach a register through an ordinary check. The
# bound on rst_n is a path delay, which a check table cannot express, so its
# port keeps the writer's check.
set ports {}
set bounded {}
foreach port [all_inputs -no_clocks] {
    set ends [find_timing_paths -from $port -path_delay min_max]
    if {![llength $ends]} {
        continue
    }
    if {[llength [lsearch -all -inline [lmap end $ends {$end is_path_delay}] 1]]} {
        lappend bounded [get_full_name $port]
        continue
    }
    lappend ports $port
}
puts "handoff: [llength $ports] of [llength [all_inputs -no_clocks]] inputs reach a register, path delay bound on [join $bounded {, }]"

set writer_checks [port_checks $ports 0]
set slews {5 10 20 40 80 160 320}
set tables {}
foreach slew $slews {
    dict for {name checks} [port_checks $ports $slew] {
        dict for {type edges} $checks {
            dict for {edge value} $edges {
                dict lappend tables [list $name $type $edge] $value
            }
        }
    }
    puts "handoff: measured port checks at $slew ps slew"
}
set_input_transition 0 $ports

# Read one limit check on the net of a port, as rows of pin, limit and value
proc net_limits {port check} {
    set name [get_full_name $port]
    set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    if {[llength $net] != 1} {
        error "handoff: no net found for port $name"
    }
    sta::redirect_string_begin
    report_check_types -$check -net $net -max_count 100000 -no_line_splits -digits 5
    set report [sta::redirect_string_end]
    set rows {}
    foreach {all pin limit value} [regexp -all -inline -line {^(\S+) +(-?[0-9.]+) +(-?[0-9.]+) +-?[0-9.]+ \((?:MET|VIOLATED)\)$} $report] {
        lappend rows [list $pin $limit $value]
    }
    return $rows
}

# Find the last load of the writer's tables
set load_end 0
foreach {all index} [regexp -all -inline {variable_1 : total_output_net_capacitance;\s+index_1\("([^"]*)"\)} $text] {
    set load_end [tcl::mathfunc::max $load_end {*}[split [string map {" " ""} $index] ,]]
}
if {$load_end == 0} {
    error "handoff: no load index in $view"
}

# Give each input the tightest slew limit among its loads, and never more
# than the last slew of the check tables
set slew_end [lindex $slews end]
set max_transitions {}
foreach port [all_inputs] {
    set limits [lmap row [net_limits $port max_slew] {lindex $row 1}]
    dict set max_transitions [get_full_name $port] [format %.5f [tcl::mathfunc::min $slew_end {*}$limits]]
}
set values [lsort -real [dict values $max_transitions]]
puts [format "handoff: max_transition %s to %s ps on %d inputs" [lindex $values 0] [lindex $values end] [llength $values]]

# Give each output the capacitance that its driver's limit leaves beside
# the engine's own wire. The SDC's port load is part of the net's
# capacitance in this session, so it is added back.
set max_capacitances {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set outside [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
    set rows [net_limits $port max_capacitance]
    if {![llength $rows]} {
        error "handoff: no capacitance limit on the net of $name"
    }
    set limit [tcl::mathfunc::min $load_end {*}[lmap row $rows {expr {[lindex $row 1] - [lindex $row 2] + $outside}}]]
    if {$limit <= 0} {
        error "handoff: no capacitance left for the chip on $name"
    }
    dict set max_capacitances $name [format %.5f $limit]
}
set values [lsort -real [dict values $max_capacitances]]
puts [format "handoff: max_capacitance %s to %s fF on %d outputs" [lindex $values 0] [lindex $values end] [llength $values]]

# State where the derates are, since the writer ignores set_timing_derate
set note "Setup and hold tables include the engine's derates"
if {[llength $bounded]} {
    append note ", except the writer's scalar checks on [join $bounded {, }]"
}
append note ". Clock-to-output and combinational arcs include none. Clock insertion delays are the registers' mean arrival."
if {[regsub {\n  comment +: "";} $text "\n  comment : \"$note\";" text] != 1} {
    error "handoff: no empty library comment in $view"
}

# Add the table template ahead of the writer's
set index [join [lmap slew $slews {format %.5f $slew}] ", "]
set template "\n  lu_table_template(constraint_slew) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  }"
if {[regsub {\n  lu_table_template\(} $text "$template&" text] != 1} {
    error "handoff: no table template in $view"
}

# Rewrite the model pin by pin, where each group must match exactly once
set group {(related_pin : "([^"]+)";\s+timing_type : TYPE_rising;\s+)rise_constraint\(scalar\) \{\s+values\("([^"]*)"\);\s+\}(\s+)fall_constraint\(scalar\) \{\s+values\("([^"]*)"\);\s+\}}
set insertion_group {(_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[^"]*("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[^"]*}
set starts [lmap match [regexp -all -indices -inline {\n *pin\("[^"]+"\) \{} $text] {lindex $match 0}]
lappend starts [string length $text]
set pieces [list [string range $text 0 [lindex $starts 0]-1]]
set shifts {hold {} setup {}}
set replaced {}
set limited {}
set clocked {}
foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    set piece [string range $text $start $end-1]
    regexp {pin\("([^"]+)"\)} $piece -> name

    # Set a clock pin's insertion delay
    if {[dict exists $insertions $name]} {
        set insertion [dict get $insertions $name]
        if {[regsub -all $insertion_group $piece "\\1$insertion\\2$insertion" piece] != 2} {
            error "handoff: clock pin $name in $view has no min and max clock tree path"
        }
        lappend clocked $name
    }

    # Add the port's limit after its direction
    foreach {limits direction attribute} [list $max_transitions input max_transition $max_capacitances output max_capacitance] {
        if {![dict exists $limits $name]} {
            continue
        }
        set head [string map [list DIRECTION $direction] {^(\n *pin\("[^"]+"\) \{\n( *)direction : DIRECTION;\n)}]
        if {[regsub $head $piece "\\1\\2$attribute : [dict get $limits $name];\n" piece] != 1} {
            error "handoff: no $direction direction at the head of pin $name in $view"
        }
        lappend limited $name
    }

    if {![regexp {timing_type : (?:setup|hold)_rising;} $piece] || ![dict exists $writer_checks $name]} {
        lappend pieces $piece
        continue
    }
    foreach type {hold setup} {
        set pattern [string map [list TYPE $type] $group]
        if {[regexp -all $pattern $piece] != 1} {
            error "handoff: [regexp -all $pattern $piece] scalar $type groups for $name in $view, not 1"
        }
        regexp $pattern $piece -> head clock rise gap fall
        set offset [expr {$type eq "setup" ? [dict get $periods $clock] : 0}]
        set rows {}
        foreach edge {rise fall} {
            set key [list $name $type $edge]
            if {![dict exists $writer_checks $name $type $edge] || ![dict exists $tables $key]
                || [llength [dict get $tables $key]] != [llength $slews]} {
                error "handoff: $type $edge check of $name in $view could not be measured at every slew"
            }
            lappend rows [join [lmap value [dict get $tables $key] {format %.5f [expr {$value + $offset}]}] ", "]
            dict lappend shifts $type [expr {[dict get $writer_checks $name $type $edge] + $offset - [set $edge]}]
        }
        lassign $rows rise_table fall_table
        set body "\\1rise_constraint(constraint_slew) {\n          values(\"$rise_table\");\n        }\\4fall_constraint(constraint_slew) {\n          values(\"$fall_table\");\n        }"
        regsub $pattern $piece $body piece
    }
    lappend replaced $name
    lappend pieces $piece
}
set text [join $pieces ""]

# Fail on a clock, limit or measured port that the rewrite missed
if {[lsort $clocked] ne [lsort [dict keys $insertions]]} {
    error "handoff: insertion delay set on [join $clocked {, }], not on every clock"
}
foreach name [concat [dict keys $max_transitions] [dict keys $max_capacitances]] {
    if {[llength [lsearch -all -exact $limited $name]] != 1} {
        error "handoff: [llength [lsearch -all -exact $limited $name]] limits written for pin $name in $view, not 1"
    }
}
foreach name [dict keys $writer_checks] {
    if {[lsearch -exact $replaced $name] < 0} {
        error "handoff: the model has no setup and hold group for $name, though it has checks"
    }
}
foreach type {hold setup} {
    set sorted [lsort -real [dict get $shifts $type]]
    puts [format "handoff: %s checks of %d ports moved by median %+.1f, largest %+.1f ps at zero slew" \
        $type [llength $replaced] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}

set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "handoff: wrote $view with slew tables for [llength $replaced] ports"

# Block every layer that the engine uses, up to its M9 supply straps, since
# the chip routes nothing across it
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_out/jre_top.lef
    puts "handoff: wrote $handoff_out/jre_top.lef"
}
