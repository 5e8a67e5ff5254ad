# Hand-off views of a routed partition

source flow/lib/common.tcl

# One corner a run, since several loaded at once give every view the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_db $out_dir/final.odb
read_libs $corner

read_spef $out_dir/final.spef

# Leave the port driver out of the arcs, since the top counts it on its own side
set ::sdc_driver ""
set ::clock_tree_built 1
read_constraints func

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$out_dir/views"}]
file mkdir $view_dir
set view $view_dir/${top_module}_$corner.lib

# Write the model aside and the view only once every rewrite below has
# passed, so that a failed run leaves no view with the writer's raw checks.
file delete -force $view
write_timing_model -library_name ${top_module}_$corner $view.writer
puts "views: wrote the timing model of $top_module at $corner"
set channel [open $view.writer]
set text [read $channel]
close $channel
file delete $view.writer

# Give the clock pin the registers' mean clock latency as its insertion delay.
# The writer spans every clock sink, SRAM pins included, and the top's tree
# builder balanced its own registers against that latest sink, which clocked
# them 52 to 98 ps after the partitions' registers at SS.
set insertion [format %.5f [mean_clock_arrival clk]]
set count [regsub -all {(_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[^"]*("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[^"]*} \
    $text "\\1$insertion\\2$insertion" text]
if {$count != 2} {
    error "views: $count clock tree path groups in $view, not 2"
}
puts "views: clock insertion delay $insertion ps"

# Measure setup and hold at each input port, in ps, from its worst slack
# with the input taken back to time 0 of clk and given the slew
proc port_checks {ports slew period} {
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
                    [expr {$type eq "hold" ? $arrival - $slack : $period - $slack - $arrival}]
            }
        }
    }
    return $checks
}

# Median and largest of a list of numbers
proc spread {numbers} {
    set sorted [lsort -real $numbers]
    return [list [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}

# The writer leaves out the SDC's derates and times every input at zero slew,
# which made the views' hold checks 10 to 27 ps short and their setup checks
# short by the slew of a long top wire. Replace every setup and hold value
# with a table over the input's own slew, measured in this session with the
# derates and without the clock uncertainty, which the top applies itself.
# The port budgets launch from a reference register, so turn off reconvergence
# pessimism removal, because the top's clock shares no path with it.
set ::sta_crpr_enabled 0
set_false_path -to [all_outputs]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set period [get_property [get_clocks clk] period]

# Keep the ports that reach a register. A port with no path, such as an
# unused input or one held by case analysis, reads a slack of 0 at zero slew.
set ports {}
foreach port [all_inputs -no_clocks] {
    if {[llength [find_timing_paths -from $port -path_delay min_max]]} {
        lappend ports $port
    }
}

# Measure at zero slew for the comparison with the writer
set writer_checks [port_checks $ports 0 $period]
puts "views: [llength $ports] of [llength [all_inputs -no_clocks]] inputs reach a register"

# Measure at the kit's slew points
set slews {5 10 20 40 80 160 320}
set tables {}
foreach slew $slews {
    dict for {name checks} [port_checks $ports $slew $period] {
        dict for {type edges} $checks {
            dict for {edge value} $edges {
                dict lappend tables [list $name $type $edge] [format %.5f $value]
            }
        }
    }
    puts "views: measured port checks at $slew ps slew"
}
set_input_transition 0 $ports

# Read one limit check on the net of a port, as rows of pin, limit and value
proc net_limits {port check} {
    set name [get_full_name $port]
    set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    if {[llength $net] != 1} {
        error "views: no net found for port $name"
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

# Check that the view is in the session's units, ps and fF
if {![regexp {\n  time_unit +: "1ps";} $text] || ![regexp {\n  capacitive_load_unit \(1,fF\);} $text]} {
    error "views: $view is not in ps and fF"
}

# Find the last load of the writer's tables
set load_end 0
foreach {all index} [regexp -all -inline {variable_1 : total_output_net_capacitance;\s+index_1\("([^"]*)"\)} $text] {
    set load_end [tcl::mathfunc::max $load_end {*}[split [string map {" " ""} $index] ,]]
}
if {$load_end == 0} {
    error "views: no load index in $view"
}

# Give each input the tightest slew limit among its loads, which sign-off
# held the partition to, and never more than the last slew of the check
# tables. The top otherwise judges no slew at a partition pin.
set slew_end [lindex $slews end]
set max_transitions {}
set unloaded 0
foreach port [all_inputs] {
    set limits [lmap row [net_limits $port max_slew] {lindex $row 1}]
    if {![llength $limits]} {
        incr unloaded
    }
    dict set max_transitions [get_full_name $port] [format %.5f [tcl::mathfunc::min $slew_end {*}$limits]]
}
set values [lsort -real [dict values $max_transitions]]
puts [format "views: max_transition %s to %s ps on %d inputs, %d of them with no load at the tables' end" \
    [lindex $values 0] [lindex $values end] [llength $values] $unloaded]

# Give each output the capacitance that its driver's limit leaves beside
# the partition's own wire and pins. The SDC's port load is part of the
# net's capacitance in this session, so it is added back.
set max_capacitances {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set outside [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
    set rows [net_limits $port max_capacitance]
    if {![llength $rows]} {
        error "views: no capacitance limit on the net of $name"
    }
    set limit [tcl::mathfunc::min $load_end {*}[lmap row $rows {expr {[lindex $row 1] - [lindex $row 2] + $outside}}]]
    if {$limit <= 0} {
        error "views: no capacitance left for the top on $name"
    }
    dict set max_capacitances $name [format %.5f $limit]
}
set values [lsort -real [dict values $max_capacitances]]
puts [format "views: max_capacitance %s to %s fF on %d outputs" [lindex $values 0] [lindex $values end] [llength $values]]

# State where the derates are, since the top applies its own to the arcs.
# The writer ignores set_timing_derate, while the check tables above were
# measured with the SDC's derates and the top's cell derates leave checks alone.
set note "Setup and hold tables include the partition's derates. Clock-to-output and combinational arcs include none."
if {[regsub {\n  comment +: "";} $text "\n  comment : \"$note\";" text] != 1} {
    error "views: no empty library comment in $view"
}

# Add the table template ahead of the writer's
set index [join [lmap slew $slews {format %.5f $slew}] ", "]
set template "\n  lu_table_template(constraint_slew) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  }"
if {[regsub {\n  lu_table_template\(} $text "$template&" text] != 1} {
    error "views: no table template in $view"
}

# Replace the checks pin by pin, where each group must match exactly once
set group {(timing_type : TYPE_rising;\s+)rise_constraint\(scalar\) \{\s+values\("([^"]*)"\);\s+\}(\s+)fall_constraint\(scalar\) \{\s+values\("([^"]*)"\);\s+\}}
set starts [lmap match [regexp -all -indices -inline {\n *pin\("[^"]+"\) \{} $text] {lindex $match 0}]
lappend starts [string length $text]
set pieces [list [string range $text 0 [lindex $starts 0]-1]]
set shifts {hold {} setup {}}
set replaced {}
set limited {}
foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    set piece [string range $text $start $end-1]
    regexp {pin\("([^"]+)"\)} $piece -> name

    # Add the port's limit after its direction
    foreach {limits direction attribute} [list $max_transitions input max_transition $max_capacitances output max_capacitance] {
        if {![dict exists $limits $name]} {
            continue
        }
        set head [string map [list DIRECTION $direction] {^(\n *pin\("[^"]+"\) \{\n( *)direction : DIRECTION;\n)}]
        if {[regsub $head $piece "\\1\\2$attribute : [dict get $limits $name];\n" piece] != 1} {
            error "views: no $direction direction at the head of pin $name in $view"
        }
        lappend limited $name
    }

    set found [regexp -all {timing_type : (?:setup|hold)_rising;} $piece]
    if {$found == 0} {
        lappend pieces $piece
        continue
    }
    foreach type {hold setup} {
        foreach edge {rise fall} {
            if {![dict exists $writer_checks $name $type $edge] || ![dict exists $tables [list $name $type $edge]]
                || [llength [dict get $tables [list $name $type $edge]]] != [llength $slews]} {
                error "views: $type $edge check of $name in $view could not be measured at every slew"
            }
        }
        set pattern [string map [list TYPE $type] $group]
        if {![regexp $pattern $piece -> head rise gap fall]} {
            error "views: no scalar $type group for $name in $view"
        }
        set rise_table [join [dict get $tables [list $name $type rise]] ", "]
        set fall_table [join [dict get $tables [list $name $type fall]] ", "]
        set body "\\1rise_constraint(constraint_slew) {\n          values(\"$rise_table\");\n        }\\3fall_constraint(constraint_slew) {\n          values(\"$fall_table\");\n        }"
        if {[regsub -all $pattern $piece $body piece] != 1} {
            error "views: more than one $type group for $name in $view"
        }
        dict lappend shifts $type [expr {[dict get $writer_checks $name $type rise] - $rise}] \
            [expr {[dict get $writer_checks $name $type fall] - $fall}]
    }
    if {$found != 2} {
        error "views: $found check groups for $name in $view, not 2"
    }
    lappend replaced $name
    lappend pieces $piece
}
set text [join $pieces ""]

# Fail on a port that did not get its limit exactly once
foreach name [concat [dict keys $max_transitions] [dict keys $max_capacitances]] {
    if {[llength [lsearch -all -exact $limited $name]] != 1} {
        error "views: [llength [lsearch -all -exact $limited $name]] limits written for pin $name in $view, not 1"
    }
}

# Fail on a measured port that the writer gave no check
foreach name [lsort -unique [lmap key [dict keys $tables] {lindex $key 0}]] {
    if {[lsearch -exact $replaced $name] < 0} {
        error "views: no hold group for $name in $view, though it has checks"
    }
}
foreach type {hold setup} {
    lassign [spread [dict get $shifts $type]] median largest
    puts [format "views: %s checks of %d ports moved by median %+.1f, largest %+.1f ps at zero slew" \
        $type [llength $replaced] $median $largest]
}

set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "views: wrote $view with slew tables for [llength $replaced] ports"
if {$corner eq "SS"} {
    # Block M1 to M5 whole and leave M6 to a list of the partition's real
    # M6 shapes, which the top turns into routing blockages of its own. The
    # global router also closes the layer above a macro's top blockage, so a
    # whole M6 blockage left the top no M7 over the partitions and no path
    # across the policy (35,638 overflows after 10 iterations), and real M6
    # shapes in the view still closed M7 above them (1,328 after 30); as the
    # top's own blockages they route with no overflow. The shapes are the
    # wires themselves (bloat factor 0): the writer's default bloats each by
    # ten pitches and merges them, which covered 56% of the policy's M6 and
    # left 432 of 2,761 sampled rows (64 nm apart) open across it, where the
    # wires and the partition's straps cover 24% and leave 2,175.
    write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.bloated.lef
    write_abstract_lef -bloat_factor 0 $view_dir/$top_module.real.lef
    set channel [open $view_dir/$top_module.real.lef]
    set real [read $channel]
    close $channel
    set obstructions [string range $real [string first "\n  OBS\n" $real] end]
    if {![regexp {    LAYER M6 ;\n((?:     RECT [^\n]*\n)+)} $obstructions -> shapes]} {
        error "views: no M6 blockage in the real abstract"
    }
    set channel [open $view_dir/${top_module}_m6.txt w]
    foreach {all x0 y0 x1 y1} [regexp -all -inline {RECT +(\S+) +(\S+) +(\S+) +(\S+) ;} $shapes] {
        puts $channel "$x0 $y0 $x1 $y1"
    }
    close $channel
    set channel [open $view_dir/$top_module.bloated.lef]
    set bloated [read $channel]
    close $channel
    if {[regsub {(  OBS\n(?:[^\n]*\n)*?)    LAYER M6 ;\n     RECT [^\n]*\n} $bloated {\1} merged] != 1} {
        error "views: no whole M6 blockage in the bloated abstract"
    }
    set channel [open $view_dir/$top_module.lef w]
    puts -nonewline $channel $merged
    close $channel
    file delete $view_dir/$top_module.bloated.lef $view_dir/$top_module.real.lef
    puts "views: M6 left to [regexp -all {RECT} $shapes] real shapes in $view_dir/${top_module}_m6.txt"
    write_verilog $view_dir/$top_module.v
    file copy -force $out_dir/final.spef $view_dir/$top_module.spef
    puts "views: wrote $view_dir/$top_module.lef, .v and .spef"
}
