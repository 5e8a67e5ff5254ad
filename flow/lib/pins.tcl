# Pin rows along one die edge

# Spread pins evenly over part of an edge, in the given order. Side is north,
# south, east or west, and from/to run along the edge in um from its low end.
proc place_pin_row {names side from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set x0 [expr {[$die xMin] / double($dbu)}]
    set y0 [expr {[$die yMin] / double($dbu)}]
    set x1 [expr {[$die xMax] / double($dbu)}]
    set y1 [expr {[$die yMax] / double($dbu)}]
    if {$side in {north south}} {
        set layer M5
        set pitch 0.048
        set offset 0.012
        set size {0.024 0.4}
    } else {
        set layer M4
        set pitch 0.048
        set offset 0.012
        set size {0.4 0.024}
    }
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set tracks [expr {int(($to - $from) / $pitch)}]
    set step [expr {max(2, $tracks / ($count + 1))}]
    if {$step * ($count + 1) > $tracks + 1} {
        error "pins: $count pins do not fit on $side from $from to $to um"
    }
    set track [expr {int(ceil(($from - $offset) / $pitch)) + $step}]
    foreach name $names {
        set along [expr {$offset + $track * $pitch}]
        switch $side {
            north { set location [list $along $y1] }
            south { set location [list $along $y0] }
            east  { set location [list $x1 $along] }
            west  { set location [list $x0 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr track $step
    }
}

# Port names of the block that match any of the patterns, in bit order
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}
