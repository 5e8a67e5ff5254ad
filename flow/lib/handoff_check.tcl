# Read-back checks of the engine's hand-off files

source flow/lib/platform.tcl
source flow/top/setup.tcl

set out $::env(HANDOFF_OUT)
set part $::env(HANDOFF_CHECK)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "handoff-check: FAIL $message"
}

# Run a reader, failing on an error and on every warning it prints
proc read_clean {label script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$code} {
        fail "$label: $message"
        return 0
    }
    set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $text]
    if {[llength $warnings]} {
        fail "$label: [llength $warnings] warnings, first: [lindex $warnings 0]"
        return 0
    }
    return 1
}

# Signal pins of the abstract, from its text
proc lef_pins {lef} {
    set channel [open $lef]
    set names [regexp -all -inline -line {^  PIN (\S+)$} [read $channel]]
    close $channel
    set pins {}
    foreach {all name} $names {
        if {$name ni {VDD VSS}} {
            lappend pins $name
        }
    }
    return [lsort $pins]
}

proc finish {} {
    global failures part
    if {[llength $failures]} {
        puts "handoff-check: $part FAILED with [llength $failures] findings"
        exit 1
    }
    puts "handoff-check: $part passed"
    exit 0
}

set lef_names [lef_pins $out/jre_top.lef]
puts "handoff-check: jre_top.lef lists [llength $lef_names] signal pins"
if {![llength $lef_names]} {
    fail "jre_top.lef lists no signal pin"
}

if {$part eq "views"} {
    # Read the abstract on the technology alone
    read_lef $tech_lef
    if {[read_clean "read_lef jre_top.lef" {read_lef $out/jre_top.lef}]} {
        set master [[ord::get_db] findMaster jre_top]
        if {$master eq "NULL"} {
            fail "jre_top.lef has no macro jre_top"
        } else {
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            set width [expr {[$master getWidth] / double($dbu)}]
            set height [expr {[$master getHeight] / double($dbu)}]
            set supplies [llength [lsearch -all -inline -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]]
            puts [format "handoff-check: jre_top.lef reads back, %s %.3f x %.3f um, %d pins, %d of them supplies" \
                [$master getType] $width $height [llength [$master getMTerms]] $supplies]
            if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
                fail "jre_top.lef macro is [$master getType] of $width x $height um"
            }
            if {$supplies != 2} {
                fail "jre_top.lef has $supplies supply pins, not VDD and VSS"
            }
        }
    }

    # Read each corner's model and compare its pins with the abstract's
    foreach corner {SS TT FF} {
        set file $out/jre_top_$corner.lib
        if {![read_clean "read_liberty jre_top_$corner.lib" {read_liberty $file}]} {
            continue
        }
        set library [sta::find_liberty jre_top_$corner]
        if {$library eq "NULL" || [set cell [$library find_liberty_cell jre_top]] eq "NULL"} {
            fail "jre_top_$corner.lib has no library jre_top_$corner with a cell jre_top"
            continue
        }
        set names {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {![$port is_bus]} {
                lappend names [$port name]
                continue
            }
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [[$members next] name]
            }
            $members finish
        }
        $ports finish
        set arcs [llength [$cell timing_arc_sets]]
        set channel [open $file]
        set text [read $channel]
        close $channel
        set tables [regexp -all {_constraint\(constraint_slew\)} $text]
        puts "handoff-check: jre_top_$corner.lib reads back, [llength $names] pins, $arcs arc sets, $tables check tables"
        if {[lsort $names] ne $lef_names} {
            fail "jre_top_$corner.lib pins differ from jre_top.lef's"
        }
        if {$arcs == 0 || $tables == 0} {
            fail "jre_top_$corner.lib has $arcs arc sets and $tables check tables"
        }
        if {![regexp {comment : "Setup and hold tables include} $text]} {
            fail "jre_top_$corner.lib does not state where its derates are"
        }
    }
    finish
}

# Link the engine flat from the netlists of the hand-off, on the SS cells
foreach lib [cell_libs SS] {
    read_liberty $lib
}
foreach macro $inner_macros {
    read_liberty $lib_dir/$macro.lib
}

# Fill and tap cells have no Liberty, so give them empty modules
set stub [file join $out .handoff_stub.v]
set channel [open $stub w]
foreach lef [cell_lefs] {
    set lef_channel [open $lef]
    foreach {all name} [regexp -all -inline {MACRO (\S+)\s+CLASS CORE (?:SPACER|WELLTAP)} [read $lef_channel]] {
        puts $channel "module $name ();\nendmodule"
    }
    close $lef_channel
}
close $channel
read_verilog $stub
file delete $stub

foreach module {jre_lane jre_policy jre_top} {
    read_clean "read_verilog $module.v" {read_verilog $out/$module.v}
}
if {![read_clean "link_design jre_top" {link_design -no_black_boxes jre_top}]} {
    finish
}
set names [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "handoff-check: the netlists link flat, [llength $names] ports, [llength [get_cells -hierarchical *]] instances"
if {$names ne $lef_names} {
    fail "jre_top.v ports differ from jre_top.lef's pins"
}

# Read the mode's constraints on the flat netlist
if {[read_clean "read_sdc jre_top_$part.sdc" {read_sdc $out/jre_top_$part.sdc}]} {
    puts "handoff-check: jre_top_$part.sdc reads back, [llength [all_clocks]] clocks"
}
if {[lsort [lmap clock [all_clocks] {get_full_name $clock}]] ne {apb_pclk clk}} {
    fail "jre_top_$part.sdc does not define clk and apb_pclk"
}

# Read every SPEF in func mode and time the engine flat
if {$part eq "func"} {
    read_clean "read_spef jre_top.spef" {read_spef $out/jre_top.spef}
    foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
        read_clean "read_spef -path $instance jre_lane.spef" {read_spef -path $instance $out/jre_lane.spef}
    }
    read_clean "read_spef -path u_policy jre_policy.spef" {read_spef -path u_policy $out/jre_policy.spef}
    puts "handoff-check: SPEF of the top and of every partition instance read"
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
        fail "no path is timed on the hand-off files"
    } else {
        puts [format "handoff-check: flat at SS on the hand-off files, setup %.1f ps, hold %.1f ps" \
            [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
    }
}
finish
