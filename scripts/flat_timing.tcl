# Flat timing across the hierarchy

source flow/lib/platform.tcl

# Report under the name of the script that was run
if {![info exists ::report_prefix]} {
    set ::report_prefix flat
}
source scripts/own_common.tcl

# Pick one corner a process, since several corners in one session mix their
# clock latencies. FLAT_MODE=views reads the partitions' hand-off Liberty in
# place of their netlists and SPEF, as the top's flow does. FLAT_MODE=reference
# is the views session that a flat run starts to find the SDC's reference
# registers.
set corner [setting CORNER ""]
if {$corner ni {SS TT FF}} {
    fail "CORNER must be SS, TT or FF, not '$corner'"
}
set requested_mode [setting FLAT_MODE flat]
if {$requested_mode ni {flat views reference}} {
    fail "FLAT_MODE must be flat, views or reference, not '$requested_mode'"
}
set session_mode [expr {$requested_mode eq "reference" ? "views" : $requested_mode}]
set out_dir [setting OWN_CHECKS_DIR build/own-checks]
file mkdir $out_dir

set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set partitions [concat $lane_instances u_policy]
set sram_masters {fakeram7_256x34 fakeregfile_128x64 fakeram_256x128}

# Collect the inputs, routed files by default
set inputs [dict create \
    top_netlist [setting TOP_NETLIST build/top/final.v] \
    top_spef [setting TOP_SPEF build/top/final.spef]]
if {$session_mode eq "flat"} {
    dict set inputs lane_netlist [setting LANE_NETLIST build/lane/final.v]
    dict set inputs lane_spef [setting LANE_SPEF build/lane/final.spef]
    dict set inputs policy_netlist [setting POLICY_NETLIST build/policy/final.v]
    dict set inputs policy_spef [setting POLICY_SPEF build/policy/final.spef]
}
dict set inputs lane_view [setting LANE_VIEWS build/lane/views]/jre_lane_$corner.lib
dict set inputs policy_view [setting POLICY_VIEWS build/policy/views]/jre_policy_$corner.lib
set missing {}
dict for {key path} $inputs {
    if {![file isfile $path] || [file size $path] == 0} {
        lappend missing "$key $path"
    }
}
if {[llength $missing]} {
    fail "missing or empty input: [join $missing {, }]"
}
note "$requested_mode session at $corner"
dict for {key path} $inputs {
    note [format "  %-15s %s (%s)" $key $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]]
}
set started [clock seconds]

# Read the corner's cells and macros
note "reading Liberty"
foreach lib [cell_libs $corner] {
    read_liberty $lib
}
if {$session_mode eq "flat"} {
    foreach macro $sram_masters {
        read_liberty $lib_dir/$macro.lib
    }
} else {
    read_liberty [dict get $inputs lane_view]
    read_liberty [dict get $inputs policy_view]
}

# Give the physical-only cells (fill, decap, tap) empty modules, so that
# linking with -no_black_boxes still stops on any other unknown cell
set stub_file $out_dir/physical_only_[pid].v
set stub [open $stub_file w]
puts $stub "// Empty modules for the ASAP7 spacer and well-tap cells, written by scripts/flat_timing.tcl"
foreach lef [cell_lefs] {
    set channel [open $lef]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {MACRO (\S+)\s+CLASS CORE (?:SPACER|WELLTAP)} $text] {
        puts $stub "module $name ();\nendmodule"
    }
}
close $stub
read_verilog $stub_file
file delete $stub_file

# Read and link the netlists
note "reading netlists"
if {$session_mode eq "flat"} {
    read_verilog [dict get $inputs lane_netlist]
    read_verilog [dict get $inputs policy_netlist]
}
read_verilog [dict get $inputs top_netlist]
sta::redirect_string_begin
set code [catch {link_design -no_black_boxes jre_top} message]
set text [sta::redirect_string_end]
if {$code || ![sta::network_is_linked]} {
    set reasons [lmap reason [regexp -all -inline {module \S+ not found for instance \S+} $text] {string trimright $reason .}]
    if {![llength $reasons]} {
        set reasons [list [string trim "$message $text"]]
    }
    fail "jre_top did not link: [join [lrange $reasons 0 4] {; }]"
}

# Check that each partition instance is what the mode expects
set wrong {}
foreach name $partitions {
    set module [expr {[string match u_lane* $name] ? "jre_lane" : "jre_policy"}]
    set inst [get_cells -quiet $name]
    if {$inst eq ""} {
        lappend wrong "no instance $name"
        continue
    }
    set cell_name [get_property $inst ref_name]
    set leaf [$inst is_leaf]
    if {$cell_name ne $module} {
        lappend wrong "$name is $cell_name, not $module"
    } elseif {$session_mode eq "flat" && $leaf} {
        lappend wrong "$name is a leaf cell, not the $module netlist"
    } elseif {$session_mode eq "views" && !$leaf} {
        lappend wrong "$name is a netlist, not the $module view"
    }
}
if {[llength $wrong]} {
    fail "partition instances: [join $wrong {; }]"
}
note "linked jre_top: [sta::network_leaf_instance_count] leaf cells, partitions as [expr {$session_mode eq "flat" ? "netlists" : "views"}]"

# List the partition pins whose flat net has leaf pins or ports on both sides
proc edge_pins {partitions} {
    set found {}
    foreach partition $partitions {
        foreach pin [get_pins $partition/*] {
            set inside 0
            set outside 0
            set connected [$pin connected_pin_iterator]
            while {[$connected has_next]} {
                set other [$connected next]
                if {![$other is_leaf] && ![$other is_top_level_port]} {
                    continue
                }
                if {[string match $partition/* [get_full_name $other]]} {
                    incr inside
                } else {
                    incr outside
                }
            }
            $connected finish
            if {$inside && $outside} {
                lappend found [list $partition [get_name [$pin port]]]
            }
        }
    }
    return $found
}

# Count the drivers that no SPEF has reached, and those it reaches in part
proc annotation_counts {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "unparsed report_parasitic_annotation: [string range $text 0 200]"
    }
    return [list $unannotated $partial]
}

# Read one SPEF and require that it annotates drivers. The edge nets' SPEF
# reaches drivers that are annotated in part already, so it is judged by the
# partial count.
proc read_parasitics {path {instance ""} {measure unannotated}} {
    set index [expr {$measure eq "partial" ? 1 : 0}]
    set before [lindex [annotation_counts] $index]
    set arguments [expr {$instance eq "" ? {} : [list -path $instance]}]
    sta::redirect_string_begin
    set code [catch {read_spef {*}$arguments $path} message]
    set text [sta::redirect_string_end]
    if {$code} {
        fail "read_spef $arguments $path: $message"
    }
    set warnings [regexp -all -line {^Warning} $text]
    set after [lindex [annotation_counts] $index]
    set annotated [expr {$before - $after}]
    if {$measure eq "partial"} {
        set label edges
        set outcome completed
    } else {
        set label [expr {$instance eq "" ? "top" : $instance}]
        set outcome annotated
    }
    note [format "  %-9s %s: %d drivers %s, %d warnings, %d left" $label $path $annotated $outcome $warnings $after]
    if {$annotated <= 0} {
        fail "$path annotates nothing[expr {$instance eq "" ? "" : " under $instance"}]"
    }
    if {$warnings} {
        puts [join [lrange [split [string trim $text] \n] 0 4] \n]
        fail "$path has $warnings names that match nothing[expr {$instance eq "" ? "" : " under $instance"}]"
    }
}

# Join the two halves of every edge net. sta keeps one parasitic network for a
# flat net, found under its top net, so each SPEF alone leaves the far side of
# an edge net bare.
if {$session_mode eq "flat"} {
    set pins_file $out_dir/flat_edge_pins_$corner.txt
    set edges_spef $out_dir/flat_edges_$corner.spef
    set found [edge_pins $partitions]
    set channel [open $pins_file w]
    foreach pin $found {
        puts $channel [join $pin " "]
    }
    close $channel
    note "joining the halves of the nets on [llength $found] partition pins"
    set command [list [setting PYTHON_EXE python3] scripts/stitch_spef.py --top [dict get $inputs top_spef] \
        --pins $pins_file --output $edges_spef]
    foreach name $partitions {
        set key [expr {[string match u_lane* $name] ? "lane_spef" : "policy_spef"}]
        lappend command --partition $name=[dict get $inputs $key]
    }
    file delete $edges_spef
    set pipe [open |[concat $command [list 2>@1]] r]
    set last ""
    set joined_nets 0
    while {[gets $pipe line] >= 0} {
        note "  $line"
        regexp {^stitch: FAIL (.*)$} $line -> last
        regexp {^stitch: wrote (\d+) flat nets} $line -> joined_nets
    }
    if {[catch {close $pipe} message]} {
        fail "scripts/stitch_spef.py: [expr {$last eq "" ? [string trim $message] : $last}]"
    }
    if {![file isfile $edges_spef] || $joined_nets == 0} {
        fail "scripts/stitch_spef.py joined no net into $edges_spef"
    }
}

note "reading SPEF"
if {$session_mode eq "flat"} {
    foreach name $lane_instances {
        read_parasitics [dict get $inputs lane_spef] $name
    }
    read_parasitics [dict get $inputs policy_spef] u_policy
}
read_parasitics [dict get $inputs top_spef]
if {$session_mode eq "flat"} {
    read_parasitics $edges_spef "" partial
}
lassign [annotation_counts] left_unannotated partial_drivers
note "$left_unannotated drivers unannotated, $partial_drivers partially annotated"

# Stop on any edge net that is still annotated in part
if {$partial_drivers} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    regexp {partially unannotated drivers\.\s*(.*)$} $text -> listed
    fail "$partial_drivers drivers are annotated in part, first [join [lrange [split [string trim $listed] \n] 0 5] {;}]"
}

# Find the SDC's port budget references
set sdc_file constraints/top.sdc
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
set reference_names [regexp -all -inline {set (\w+) \[at_mean_arrival (\w+)\]} $sdc_text]
if {![llength $reference_names]} {
    fail "$sdc_file takes no reference from at_mean_arrival"
}

# Take the flat run's references from a views session. at_mean_arrival picks
# the register nearest the mean clock arrival of every register in the
# session, and in the flat session that mean would run over the partitions'
# flops, which the top's own analysis never sees.
if {$session_mode eq "flat"} {
    note "finding the reference registers in a views session"
    set pipe [open |[list env FLAT_MODE=reference [info nameofexecutable] -no_splash -exit \
        -threads [sta::thread_count] scripts/flat_timing.tcl 2>@1] r]
    set references {}
    set last ""
    while {[gets $pipe line] >= 0} {
        if {[regexp {^\S+: (.*)$} $line -> message]} {
            note "  views: $message"
            regexp {^FAIL (.*)$} $message -> last
            if {[regexp {^reference (\S+) (\S+)$} $message -> clock pin]} {
                dict set references $clock $pin
            }
        }
    }
    if {[catch {close $pipe} message]} {
        fail "views session for the references: [expr {$last eq "" ? [string trim $message] : $last}]"
    }
    set flat_sdc $out_dir/top_flat_$corner.sdc
    set text $sdc_text
    foreach {match variable clock} $reference_names {
        if {![dict exists $references $clock]} {
            fail "the views session gave no reference register for $clock"
        }
        set pin [dict get $references $clock]
        if {[llength [get_pins -quiet $pin]] != 1} {
            fail "reference pin $pin of the views session is not in the flat netlist"
        }
        set call "\[at_mean_arrival $clock\]"
        if {[regexp -all ***=$call $text] != 1} {
            fail "$sdc_file has [regexp -all ***=$call $text] calls '$call', not one"
        }
        set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    }
    set channel [open $flat_sdc w]
    puts $channel "# Run-time copy of $sdc_file with the views session's references, written by scripts/flat_timing.tcl"
    puts -nonewline $channel $text
    close $channel
} else {
    set flat_sdc $sdc_file
}

# Read the top constraints in func mode with propagated clocks
note "reading $flat_sdc"
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# Name the register behind each reference
set reference_pins {}
foreach {match variable clock} $reference_names {
    set words [set ::$variable]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        fail "$variable in $sdc_file has no reference pin: $words"
    }
    set pin [get_full_name [lindex $words $index+1]]
    dict set reference_pins $clock $pin
    note "reference $clock $pin"
}
if {$requested_mode eq "reference"} {
    exit 0
}

# Repeat the partitions' derate for the SRAMs, since their one typical view
# serves every corner and the top SDC names no SRAM
if {$session_mode eq "flat"} {
    set srams [get_lib_cells [lmap macro $sram_masters {string cat */ $macro}]]
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
}

# Leave the loaded session to a script that sources this one
if {[info exists ::flat_session_only] && $::flat_session_only} {
    note "loaded in [expr {[clock seconds] - $started}] s"
    return
}

# Time the design
note "timing"
set figures [dict create]
foreach {side label} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {![string is double -strict $worst] || abs($worst) > 1e20} {
        fail "no $label path was timed (worst slack '$worst')"
    }
    dict set figures ${label}_wns [sta::time_sta_ui $worst]
    dict set figures ${label}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    dict set figures ${label}_violations [sta::endpoint_violation_count $side]
}

# Worst slack of the endpoints in each partition and at the top
set worst_of {}
set worst_pin {}
set endpoint_count 0
foreach pin [sta::endpoints] {
    incr endpoint_count
    set name [get_full_name $pin]
    set group top
    foreach partition $partitions {
        if {[string match $partition/* $name]} {
            set group $partition
            break
        }
    }
    foreach {property label} {slack_max setup slack_min hold} {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
        }
        if {![dict exists $worst_of $group $label] || $slack < [dict get $worst_of $group $label]} {
            dict set worst_of $group $label $slack
            dict set worst_pin $group $label $pin
        }
    }
}
if {$endpoint_count == 0} {
    fail "no endpoints"
}

# Name the worst setup or hold paths, depending on the corner
set focus [expr {$corner eq "FF" ? "min" : "max"}]
set ranked {}
foreach path_end [find_timing_paths -path_delay $focus -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend ranked [list [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
set worst_paths {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
    lappend worst_paths [format "%8.1f  %s -> %s" {*}$entry]
}

# Write the full report next to the summary
set report $out_dir/flat_timing_${session_mode}_$corner.rpt
report_checks -path_delay $focus -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
foreach group [concat $partitions top] {
    foreach {label side} {setup max hold min} {
        if {[dict exists $worst_pin $group $label]} {
            set channel [open $report a]
            puts $channel "\nWorst $label endpoint in $group"
            close $channel
            report_checks -path_delay $side -to [dict get $worst_pin $group $label] -fields {slew cap fanout} -digits 1 >> $report
        }
    }
}
report_parasitic_annotation >> $report
note "wrote $report"

# Write and print the summary
set lines {}
lappend lines "mode $session_mode"
lappend lines "corner $corner"
dict for {key path} $inputs {
    lappend lines [format "input %s %s %s" $key $path [clock format [file mtime $path] -format {%Y-%m-%dT%H:%M} -gmt 1]]
}
lappend lines "leaf_cells [sta::network_leaf_instance_count]"
lappend lines "unannotated_drivers $left_unannotated"
lappend lines "partially_annotated_drivers $partial_drivers"
if {$session_mode eq "flat"} {
    lappend lines "joined_edge_nets $joined_nets"
}
dict for {clock pin} $reference_pins {
    lappend lines [format "reference %s %s %.1f" $clock $pin [get_property [get_pins $pin] arrival_max_rise]]
}
lappend lines "endpoints $endpoint_count"
foreach key {setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations} {
    set value [dict get $figures $key]
    lappend lines [format "%s %s" $key [expr {[string match *violations $key] ? $value : [format %.1f $value]}]]
}
foreach group [concat $partitions top] {
    foreach label {setup hold} {
        if {[dict exists $worst_of $group $label]} {
            lappend lines [format "worst_%s %s %.1f" $label $group [dict get $worst_of $group $label]]
        } else {
            lappend lines "worst_$label $group unconstrained"
        }
    }
}
foreach line $worst_paths {
    lappend lines "path_[expr {$focus eq "max" ? "setup" : "hold"}] $line"
}
lappend lines "seconds [expr {[clock seconds] - $started}]"
set summary $out_dir/flat_timing_${session_mode}_$corner.txt
write_summary $summary $lines

# Set the flat figures beside those of the views run of the same corner
set other_mode [expr {$session_mode eq "flat" ? "views" : "flat"}]
set other_file $out_dir/flat_timing_${other_mode}_$corner.txt
if {[file exists $other_file]} {
    set channel [open $other_file]
    set other {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(setup_wns|setup_tns|hold_wns|hold_tns|setup_violations|hold_violations) (\S+)$} $line -> key value]} {
            dict set other $key $value
        } elseif {[regexp {^input top_netlist (\S+) (\S+)$} $line -> path stamp]} {
            dict set other netlist "$path $stamp"
        }
    }
    close $channel
    note "compared with $other_file (top netlist [dict get $other netlist])"
    note [format "  %-17s %12s %12s" figure $session_mode $other_mode]
    foreach key {setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations} {
        set value [expr {[dict exists $other $key] ? [dict get $other $key] : "unparsed"}]
        set own [dict get $figures $key]
        note [format "  %-17s %12s %12s" $key [expr {[string match *violations $key] ? $own : [format %.1f $own]}] $value]
    }
} else {
    note "no $other_file to compare with: run FLAT_MODE=$other_mode at $corner"
}

# Fail on a negative setup or hold slack, after the figures are written
set misses {}
foreach label {setup hold} {
    set wns [dict get $figures ${label}_wns]
    if {$wns < 0} {
        lappend misses [format "%s WNS %.1f ps, failing endpoints %d" $label $wns [dict get $figures ${label}_violations]]
    }
}
if {[llength $misses]} {
    fail "$corner $::SIGNOFF_MODE mode, $session_mode session: [join $misses {, }]"
}
note "setup and hold met at $corner in $::SIGNOFF_MODE mode, $session_mode session"
