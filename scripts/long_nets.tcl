# Slew of the top's long nets at SS

set report_prefix long_nets
source scripts/own_common.tcl

set ::env(BLOCK) top
set ::env(FLOW_THREADS) [setting FLOW_THREADS 4]
source flow/lib/common.tcl

set database [setting TOP_DB build/top/final.odb]
set parasitics [setting TOP_SPEF build/top/final.spef]
set lengths [setting NET_LENGTHS build/own-checks/net_lengths.txt]
set out [setting OWN_CHECKS_DIR build/own-checks]
set limit [setting PIN_SLEW_LIMIT 320]
foreach path [list $database $parasitics $lengths] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty input '$path'"
    }
}

# Load the routed top on the partitions' views at SS
read_db $database
read_libs SS
read_spef $parasitics
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# Read the net list that scripts/net_lengths.py wrote
set nets {}
set channel [open $lengths]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> length kind name]} {
        fail "unparsed line in $lengths: $line"
    }
    lappend nets [list $length $kind $name]
}
close $channel
if {![llength $nets]} {
    fail "$lengths lists no net"
}

# Worst load slew of each net, and of its partition pins apart
set rows [list "length_um,net,type,loads,worst_slew_ps,worst_load,partition_pins,worst_partition_slew_ps,worst_partition_pin"]
set over {}
foreach entry $nets {
    lassign $entry length kind name
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
        fail "net $name of $lengths is not in the design"
    }
    set worst 0
    set worst_pin ""
    set partition_worst 0
    set partition_pin ""
    set partition_count 0
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        incr loads
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail "no slew at [get_full_name $pin]"
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in {jre_lane jre_policy}} {
            incr partition_count
            if {$slew > $partition_worst} {
                set partition_worst $slew
                set partition_pin [get_full_name $pin]
            }
        }
    }
    lappend rows [format "%.1f,%s,%s,%d,%.1f,%s,%d,%.1f,%s" $length $name $kind $loads $worst $worst_pin \
        $partition_count $partition_worst $partition_pin]
    if {$partition_worst > $limit} {
        lappend over [format "%s %.1f ps on %s (%.1f um)" $partition_pin $partition_worst $name $length]
    }
}

set channel [open $out/long_nets.csv w]
puts $channel [join $rows \n]
close $channel
note "wrote $out/long_nets.csv, [llength $nets] nets"
foreach line $over {
    note "over $limit ps at a partition pin: $line"
}
if {[llength $over]} {
    fail "[llength $over] long nets over $limit ps at a partition pin"
}
note "PASS no partition pin on a long net is over $limit ps at SS"
