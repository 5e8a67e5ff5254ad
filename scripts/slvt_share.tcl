# Threshold-voltage share of a level

set report_prefix vt
source scripts/own_common.tcl

# Pick the level and its database, the routed one by default
set level [setting LEVEL ""]
if {$level ni {lane policy top}} {
    fail "LEVEL must be lane, policy or top, not '$level'"
}
source flow/$level/setup.tcl
set database [setting [string toupper $level]_DB build/$level/final.odb]
if {![file isfile $database] || [file size $database] == 0} {
    fail "missing or empty database '$database'"
}
puts "vt: $level from $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M} -gmt 1])"
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top_module} {
    fail "$database holds [expr {$block eq "NULL" ? "no block" : [$block getName]}], not $top_module"
}
set dbu [$block getDbUnitsPerMicron]

# Sort every instance by flavour; fill, decap and taps count apart
set flavours {SL SLVT L LVT R RVT}
set count {}
set area {}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
        dict incr unknown $name
        continue
    }
    set flavour [dict get $flavours $suffix]
    dict incr count $flavour
    dict set area $flavour [expr {([dict exists $area $flavour] ? [dict get $area $flavour] : 0.0) \
        + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[dict size $unknown]} {
    fail "cells of no known flavour: [lrange [dict keys $unknown] 0 9]"
}
if {![dict size $count]} {
    fail "no standard cells in $database"
}

# Write and print the shares
set total_count [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
set lines {}
lappend lines "level $level"
lappend lines "database $database"
lappend lines [format "%-6s %8s %7s %12s %7s" flavour cells share "area (um2)" share]
foreach flavour {SLVT LVT RVT} {
    set cells [expr {[dict exists $count $flavour] ? [dict get $count $flavour] : 0}]
    set used [expr {[dict exists $area $flavour] ? [dict get $area $flavour] : 0.0}]
    lappend lines [format "%-6s %8d %6.1f%% %12.1f %6.1f%%" $flavour $cells [expr {100.0 * $cells / $total_count}] \
        $used [expr {100.0 * $used / $total_area}]]
}
lappend lines [format "%-6s %8d %7s %12.1f" total $total_count "" $total_area]
lappend lines "left out: $physical fill, decap and tap cells, $macros macros or partitions"
set summary [setting OWN_CHECKS_DIR build/own-checks]/slvt_share_${level}_[file rootname [file tail $database]].txt
file mkdir [file dirname $summary]
set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "vt: wrote $summary"

# Hold SLVT to the specification's share of cells
set slvt_limit 32
set slvt_cells [expr {[dict exists $count SLVT] ? [dict get $count SLVT] : 0}]
set slvt_share [format %.2f [expr {100.0 * $slvt_cells / $total_count}]]
if {100 * $slvt_cells > $slvt_limit * $total_count} {
    fail "SLVT on $slvt_share% of cells ($slvt_cells of $total_count) in $level from $database, over $slvt_limit%"
}
puts "vt: SLVT on $slvt_share% of cells in $level, within $slvt_limit%"
