# Clock latency and skew at the port registers

set report_prefix skew
source scripts/own_common.tcl

# Pick the level and corner
set skew_level [setting LEVEL ""]
set skew_corner [setting CORNER ""]
if {$skew_level ni {lane policy top}} {
    fail "LEVEL must be lane, policy or top, not '$skew_level'"
}
if {$skew_corner ni {SS TT FF}} {
    fail "CORNER must be SS, TT or FF, not '$skew_corner'"
}
# Time a partition in openroad on its routed database, and the top in sta on
# the flat session of scripts/flat_timing.tcl
set in_openroad [expr {[info commands ord::get_db] ne ""}]
if {$skew_level eq "top" && $in_openroad || $skew_level ne "top" && !$in_openroad} {
    fail "LEVEL=$skew_level runs in [expr {$skew_level eq "top" ? "sta" : "openroad"}]"
}
set skew_out [setting OWN_CHECKS_DIR build/own-checks]
file mkdir $skew_out
set skew_started [clock seconds]

# A port register is a flop whose D pin an input port reaches, or whose
# output reaches an output port, through at most two logic cells. Buffers,
# inverters and delay cells are not counted, and arcs that a constant
# disables are not followed. The clock, reset and scan ports are left out,
# since a synchronous reset would make every flop a port register.
set logic_limit 2
set hop_limit 24
set skipped_ports {clk rst_n scan_en scan_in* scan_out*}

proc skipped {name} {
    regsub {\[\d+\]$} $name {} base
    foreach pattern $::skipped_ports {
        if {[string match $pattern $base]} {
            return 1
        }
    }
    return 0
}

# Load a partition from its routed database, as the flow's views step does
if {$skew_level ne "top"} {
    set ::env(BLOCK) $skew_level
    set ::env(FLOW_THREADS) [setting FLOW_THREADS 4]
    source flow/lib/common.tcl
    set database [setting [string toupper $skew_level]_DB build/$skew_level/final.odb]
    set parasitics [setting [string toupper $skew_level]_SPEF build/$skew_level/final.spef]
    foreach path [list $database $parasitics] {
        if {![file isfile $path] || [file size $path] == 0} {
            fail "missing or empty input '$path'"
        }
    }
    note "$skew_level at $skew_corner: $database, $parasitics"
    if {[catch {read_db $database} message]} {
        fail "cannot read $database: $message"
    }
    if {[[ord::get_db_block] getName] ne $top_module} {
        fail "$database holds [[ord::get_db_block] getName], not $top_module"
    }
    read_libs $skew_corner
    sta::redirect_string_begin
    report_parasitic_annotation
    set before [sta::redirect_string_end]
    utl::teeStringBegin
    read_spef $parasitics
    set warnings [regexp -all -line {^\[WARNING} [utl::teeStringEnd]]
    if {$warnings} {
        fail "$parasitics has $warnings names that match nothing"
    }
    sta::redirect_string_begin
    report_parasitic_annotation
    set after [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated} $before -> count_before] || ![regexp {Found (\d+) unannotated} $after -> count_after]} {
        fail "unparsed report_parasitic_annotation"
    }
    if {$count_after >= $count_before} {
        fail "$parasitics annotates nothing ($count_after of $count_before drivers left)"
    }
    note "SPEF annotated [expr {$count_before - $count_after}] drivers, $count_after left"
    set ::clock_tree_built 1
    read_constraints func
    set_propagated_clock [all_clocks]
    set regions [list $skew_level ""]
} else {
    set ::flat_session_only 1
    set ::report_prefix skew
    source scripts/flat_timing.tcl
    if {$corner ne $skew_corner} {
        fail "flat session at $corner, asked for $skew_corner"
    }
    set regions [list top ""]
    foreach partition $partitions {
        lappend regions $partition $partition/
    }
}

# Name the region that holds an instance: a partition prefix or the top
proc region_of {pin} {
    set name [get_full_name [$pin instance]]
    foreach {region prefix} $::regions {
        if {$prefix ne "" && [string match $prefix* $name]} {
            return $region
        }
    }
    return [lindex $::regions 0]
}

proc is_logic {pin} {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} {
        return 1
    }
    return [expr {![regexp {^(BUF|INV|HB|CKINV)} [$cell name]]}]
}

proc is_register_data {pin} {
    return [expr {[$pin port_name] eq "D" && [dict exists $::data_pins $pin]}]
}

# Walk from pins through the timing graph, forward to D pins or backward to
# clock-to-output arcs, inside one region; return the registers' clock pins
proc walk {starts direction region} {
    set queue {}
    foreach pin $starts {
        lappend queue [list $pin 0 0]
    }
    set best {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry pin levels hops
        if {[dict exists $best $pin] && [dict get $best $pin] <= $levels} {
            continue
        }
        dict set best $pin $levels
        if {$direction eq "forward" && [is_register_data $pin]} {
            dict set found [[$pin instance] find_pin CLK] 1
            continue
        }
        foreach vertex [$pin vertices] {
            set edges [expr {$direction eq "forward" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge is_disabled_constant]} {
                    continue
                }
                set role [$edge role]
                set next [expr {$direction eq "forward" ? [$edge to_pin] : [$edge from_pin]}]
                if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
                    if {$direction eq "backward"} {
                        dict set found $next 1
                    }
                    continue
                }
                if {$role eq "wire"} {
                    set next_levels $levels
                } elseif {$role eq "combinational"} {
                    set next_levels [expr {$levels + [is_logic $next]}]
                } else {
                    continue
                }
                if {$next_levels > $::logic_limit || $hops >= $::hop_limit || [region_of $next] ne $region} {
                    continue
                }
                lappend queue [list $next $next_levels [expr {$hops + 1}]]
            }
            $edges finish
        }
    }
    return [dict keys $found]
}

# List the register D pins once
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins $pin 1
}
note "[dict size $data_pins] register data pins"

# Keep to the registers of the core clock; the top's APB registers have a clock of their own
set core_clock_pins {}
foreach pin [all_registers -clock_pins -clock clk] {
    dict set core_clock_pins $pin 1
}

# Leaf pins on the far side of a hierarchical pin, or the port's own pin
proc leaf_pins {pin want region} {
    set pins {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_leaf]} {
            continue
        }
        if {($want eq "load" && [$other is_load]) || ($want eq "driver" && [$other is_driver])} {
            if {[region_of $other] eq $region} {
                lappend pins $other
            }
        }
    }
    $iterator finish
    return $pins
}

# Find the port registers of each group
set groups {}
if {$skew_level ne "top"} {
    set inputs {}
    foreach port [all_inputs] {
        if {![skipped [get_full_name $port]]} {
            lappend inputs [sta::get_port_pin $port]
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![skipped [get_full_name $port]]} {
            lappend outputs [sta::get_port_pin $port]
        }
    }
    dict set groups "input port registers" [walk $inputs forward $skew_level]
    dict set groups "output port registers" [walk $outputs backward $skew_level]
    dict set groups "port registers" [lsort -unique [concat {*}[dict values $groups]]]
    dict set groups "all registers" [dict keys $core_clock_pins]
    note "[llength $inputs] input and [llength $outputs] output ports"
} else {
    foreach partition $partitions {
        set inward {}
        set outward {}
        foreach pin [get_pins $partition/*] {
            if {[skipped [$pin port_name]]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend inward {*}[walk [leaf_pins $pin load $partition] forward $partition]
                lappend outward {*}[walk [leaf_pins $pin driver top] backward top]
            } else {
                lappend inward {*}[walk [leaf_pins $pin driver $partition] backward $partition]
                lappend outward {*}[walk [leaf_pins $pin load top] forward top]
            }
        }
        dict set groups "$partition port registers" [lsort -unique $inward]
        dict set groups "top registers next to $partition" [lsort -unique $outward]
        note "$partition: [llength [lsort -unique $inward]] port registers, [llength [lsort -unique $outward]] top registers next to it"
    }
    foreach pin [dict keys $core_clock_pins] {
        dict lappend by_region [region_of $pin] $pin
    }
    foreach region [concat $partitions top] {
        dict set groups "$region all registers" [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : {}}]
    }
}

# Measure the late and early latency of each register's rising clock edge
set lines {}
lappend lines "level $skew_level"
lappend lines "corner $skew_corner"
lappend lines "clock clk, latency of the rising edge at each register in ps, late unless marked early"
lappend lines [format "%-36s %6s %8s %8s %8s %8s %10s" group count min max mean skew early_mean]
set means {}
set empty {}
dict for {group pins} $groups {
    set late {}
    set early {}
    set unclocked 0
    foreach pin $pins {
        if {![dict exists $core_clock_pins $pin]} {
            continue
        }
        set max_time [get_property $pin arrival_max_rise]
        set min_time [get_property $pin arrival_min_rise]
        if {![string is double -strict $max_time] || ![string is double -strict $min_time] || abs($max_time) > 1e20} {
            incr unclocked
            continue
        }
        lappend late $max_time
        lappend early $min_time
    }
    if {![llength $late]} {
        lappend empty $group
        lappend lines [format "%-36s %6d %s" $group 0 "no clocked register"]
        continue
    }
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    dict set means $group $mean
    lappend lines [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f %10.1f%s" $group [llength $late] $low $high $mean \
        [expr {$high - $low}] $early_mean [expr {$unclocked ? "  ($unclocked unclocked)" : ""}]]
}

# Set the top's neighbours against each partition's port registers. The
# boundary skew may reach 5% of the clock period, in whole ps, either way.
set over {}
if {$skew_level eq "top"} {
    set offset_limit [expr {floor(0.05 * [get_property [get_clocks clk] period])}]
    lappend lines [format "offset limit %.1f" $offset_limit]
    foreach partition $partitions {
        set own "$partition port registers"
        set next "top registers next to $partition"
        if {[dict exists $means $own] && [dict exists $means $next]} {
            set offset [expr {[dict get $means $next] - [dict get $means $own]}]
            set line [format "offset %-29s %8.1f" "top minus $partition" $offset]
            if {abs($offset) > $offset_limit} {
                append line "  over the limit"
                lappend over [format "%s %.1f" $partition $offset]
            }
            lappend lines $line
        }
    }
}
lappend lines "seconds [expr {[clock seconds] - $skew_started}]"

# Write and print the summary
write_summary $skew_out/clock_skew_${skew_level}_$skew_corner.txt $lines
if {[llength $empty]} {
    fail "no clocked register in: [join $empty {, }]"
}
if {[llength $over]} {
    fail "boundary skew over $offset_limit ps at $skew_corner: [join $over {, }]"
}
if {$skew_level eq "top"} {
    note "boundary skew within $offset_limit ps at $skew_corner"
}
