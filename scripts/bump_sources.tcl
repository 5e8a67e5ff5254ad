# Bump feed points of the top's supplies

# Usage: openroad -exit -no_init scripts/bump_sources.tcl (BUMP_ODB, BUMP_OUT from the environment)
# Check a written map alone: BUMP_CHECK=signoff/top.power.toml tclsh scripts/bump_sources.tcl
set pad 16.0

# Read the bump centres of a power file, the middle point of each group of three
proc read_centres {file_name} {
    if {![file exists $file_name]} {
        error "bumps: no power file $file_name"
    }
    set channel [open $file_name r]
    set text [read $channel]
    close $channel

    set number {(-?[0-9]+(?:\.[0-9]+)?)}
    set point_pattern [format {^\s*\["M9", %s, %s\],?$} $number $number]
    set points [dict create]
    set net ""
    set section 0
    set line_number 0
    foreach line [split $text "\n"] {
        incr line_number
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {$net eq "" && $line eq "\[power\]"} {
            set section 1
        } elseif {$net eq "" && $section && [regexp {^sources\.(VDD|VSS) = \[$} $line -> name]} {
            if {[dict exists $points $name]} {
                error "bumps: $file_name line $line_number: second list for $name"
            }
            set net $name
            dict set points $net {}
        } elseif {$net ne "" && [regexp $point_pattern $line -> x y]} {
            dict lappend points $net [list $x $y]
        } elseif {$net ne "" && $line eq "\]"} {
            set net ""
        } else {
            error "bumps: $file_name line $line_number not understood: $line"
        }
    }
    if {$net ne ""} {
        error "bumps: $file_name ends inside the list of $net"
    }

    set centres [dict create]
    foreach net {VDD VSS} {
        if {![dict exists $points $net] || [llength [dict get $points $net]] == 0} {
            error "bumps: $file_name has no $net points"
        }
        set net_points [dict get $points $net]
        if {[llength $net_points] % 3 != 0} {
            error "bumps: $file_name has [llength $net_points] $net points, not groups of three"
        }
        set net_centres {}
        foreach {first middle last} $net_points {
            lassign $first x0 y0
            lassign $middle x1 y1
            lassign $last x2 y2
            if {$x0 != $x1 || $x2 != $x1 || abs(($y0 + $y2) / 2.0 - $y1) > 0.001} {
                error "bumps: $file_name has a $net group off one strap or not centred: $first $middle $last"
            }
            lappend net_centres $middle
        }
        dict set centres $net $net_centres
    }
    return $centres
}

# Measure every pair of square pads, VDD/VSS pairs first, by the larger of the x and y distances
proc pad_pairs {centres} {
    set pairs {}
    foreach {net0 net1} {VDD VSS VDD VDD VSS VSS} {
        set list0 [dict get $centres $net0]
        set list1 [dict get $centres $net1]
        for {set first 0} {$first < [llength $list0]} {incr first} {
            lassign [lindex $list0 $first] x0 y0
            set start [expr {$net0 eq $net1 ? $first + 1 : 0}]
            foreach other [lrange $list1 $start end] {
                lassign $other x1 y1
                lappend pairs [list [expr {max(abs($x1 - $x0), abs($y1 - $y0))}] $net0 $x0 $y0 $net1 $x1 $y1]
            }
        }
    }
    return $pairs
}

# Fail on a power file with two pads closer than one pad size
proc check_map {file_name} {
    global pad
    set centres [read_centres $file_name]
    set pairs [pad_pairs $centres]
    foreach kind {{VDD VSS} {VDD VDD} {VSS VSS}} {
        set nearest($kind) ""
    }
    set close 0
    foreach pair $pairs {
        lassign $pair distance net0 x0 y0 net1 x1 y1
        set kind [list $net0 $net1]
        if {$nearest($kind) eq "" || $distance < $nearest($kind)} {
            set nearest($kind) $distance
        }
        if {$distance < $pad} {
            puts [format "bumps: %s (%.3f, %.3f) and %s (%.3f, %.3f) are %.3f um apart" {*}[lrange $pair 1 end] $distance]
            incr close
        }
    }
    puts [format "bumps: %s holds %d VDD and %d VSS bumps" \
        $file_name [llength [dict get $centres VDD]] [llength [dict get $centres VSS]]]
    foreach kind {{VDD VSS} {VDD VDD} {VSS VSS}} {
        if {$nearest($kind) ne ""} {
            puts [format "bumps: nearest %s/%s pair %.3f um apart" {*}$kind $nearest($kind)]
        }
    }
    if {$close > 0} {
        error [format "bumps: %d pad pairs in %s are closer than the %.0f um pad" $close $file_name $pad]
    }
    puts [format "bumps: every pair of pads in %s is at least %.0f um apart" $file_name $pad]
}

if {[info exists ::env(BUMP_CHECK)]} {
    check_map $::env(BUMP_CHECK)
    exit 0
}

set odb_file [expr {[info exists ::env(BUMP_ODB)] ? $::env(BUMP_ODB) : "build/top/floorplan.odb"}]
set out_file [expr {[info exists ::env(BUMP_OUT)] ? $::env(BUMP_OUT) : "signoff/top.power.toml"}]
if {![file exists $odb_file]} {
    error "bumps: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Collect each rail's M9 straps (vertical) by their centre line
proc straps {net_name} {
    global block dbu
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "bumps: no net $net_name"
    }
    set lines {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend lines [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {[llength $lines] == 0} {
        error "bumps: net $net_name has no M9 straps"
    }
    return [lsort -real -index 0 $lines]
}

# Find the bank row: the policy's SRAMs, seen through the policy's outline
proc bank_row {} {
    global block dbu
    set policy [$block findInst u_policy]
    if {$policy eq "NULL"} {
        error "bumps: no u_policy"
    }
    set box [$policy getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    # The banks fill the north 84 um of the policy's core
    return [list $x0 [expr {$y1 - 86.0}] $x1 $y1]
}

# List a rail's straps under a site within one strap pitch, nearest first
proc strap_choices {lines x y} {
    set reach 12.5
    set choices {}
    foreach line $lines {
        lassign $line cx low high
        if {$y < $low || $y > $high || abs($cx - $x) >= $reach} {
            continue
        }
        lappend choices [list $cx [expr {abs($cx - $x)}]]
    }
    return [lsort -real -index 1 $choices]
}

# Tell whether a pad at (x, y) clears every pad placed so far
proc clears_pads {centres x y} {
    global pad
    foreach centre [concat {*}[dict values $centres]] {
        if {max(abs([lindex $centre 0] - $x), abs([lindex $centre 1] - $y)) < $pad} {
            return 0
        }
    }
    return 1
}

# Lay each rail's array, VSS half a pitch east of VDD
lassign [bank_row] row_x0 row_y0 row_x1 row_y1
set centres [dict create VDD {} VSS {}]
set largest_move 0.0
foreach {net shift} {VDD 0.0 VSS 0.5} {
    set lines [straps $net]
    set sites {}

    # Array at 50 um outside the bank row
    for {set y 25.0} {$y < $die_height - 10.0} {set y [expr {$y + 50.0}]} {
        for {set x [expr {25.0 + 50.0 * $shift}]} {$x < $die_width - 10.0} {set x [expr {$x + 50.0}]} {
            if {$x >= $row_x0 && $x <= $row_x1 && $y >= $row_y0 && $y <= $row_y1} {
                continue
            }
            lappend sites [list $x $y]
        }
    }

    # Array at 35 um over the bank row
    # Shift VSS half a pitch north here as well, so its pads clear the VDD rows
    # by 17.5 um. Within one row no VSS strap is 16 um from both VDD neighbours,
    # whose straps end up 25 or 37.5 um apart.
    for {set y [expr {$row_y0 + 17.5 + 35.0 * $shift}]} {$y < $row_y1 - 6.0} {set y [expr {$y + 35.0}]} {
        for {set x [expr {$row_x0 + 17.5 + 35.0 * $shift}]} {$x < $row_x1 - 6.0} {set x [expr {$x + 35.0}]} {
            lappend sites [list $x $y]
        }
    }

    # Stand each bump on its rail's nearest strap
    # Take the rail's next strap where the nearest would bring the pad within
    # 16 um of a pad placed before it, as the VSS strap 15.7 um west of a VDD
    # strap would. VDD is placed first, so only VSS bumps give way.
    foreach site $sites {
        lassign $site x y
        set choices [strap_choices $lines $x $y]
        if {[llength $choices] == 0} {
            error "bumps: no $net strap under ($x, $y)"
        }
        set strap ""
        foreach choice $choices {
            lassign $choice cx move
            if {[clears_pads $centres $cx $y]} {
                set strap $cx
                break
            }
        }
        if {$strap eq ""} {
            error [format "bumps: no %s strap within reach of (%.3f, %.3f) clears the other pads by %.0f um" $net $x $y $pad]
        }
        dict lappend centres $net [list $strap $y]
        set largest_move [expr {max($largest_move, $move)}]
    }
}

# Write the sources, three points 6 um apart along the strap under each pad
set temporary "$out_file.new"
set channel [open $temporary w]
puts $channel "# Bump feed points of the top's supplies, three points under each 16 um pad on its rail's M9 strap"
puts $channel "# Generated by scripts/bump_sources.tcl from the top's floorplan; do not edit"
puts $channel ""
puts $channel "\[power\]"
foreach net {VDD VSS} {
    set items {}
    foreach centre [dict get $centres $net] {
        lassign $centre x y
        foreach offset {-6.0 0.0 6.0} {
            lappend items [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
    }
    puts $channel "sources.$net = \[\n  [join $items ",\n  "]\n\]"
    puts [format "bumps: %s %d bumps, %d points" $net [llength [dict get $centres $net]] [llength $items]]
}
close $channel
puts [format "bumps: largest move from an array site %.3f um" $largest_move]

# Check the written pads before the file replaces the last map
if {[catch {check_map $temporary} message]} {
    file delete $temporary
    error $message
}
file rename -force $temporary $out_file
puts "bumps: wrote $out_file"
