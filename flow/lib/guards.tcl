# Stage guards

# Stop the stage with the guard's findings
proc guard_fail {name findings} {
    foreach line [lrange $findings 0 9] {
        puts "guard: $name: $line"
    }
    if {[llength $findings] > 10} {
        puts "guard: $name: ... [expr {[llength $findings] - 10}] more"
    }
    error "guard: $name failed with [llength $findings] findings"
}

# Read SDC files and fail on every STA warning, such as a name that matches nothing
proc guarded_read_sdc {files} {
    utl::teeStringBegin
    set code [catch {
        foreach file $files {
            read_sdc $file
        }
    } message]
    set text [utl::teeStringEnd]
    if {$code} {
        guard_fail sdc [list $message]
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text]
    if {[llength $warnings]} {
        guard_fail sdc $warnings
    }
    puts "guard: sdc clean, [llength $files] files"
}

# Fail on unconstrained endpoints, unclocked registers, loops and clock faults
proc guard_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
    set text [utl::teeStringEnd]
    # Keep an endpoint that a path delay exception times, such as an asynchronous reset's first flop
    set findings {}
    set header ""
    foreach line [split [string trim $text] \n] {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[string match Warning:* $name]} {
            set header $name
            continue
        }
        if {[string match "*unconstrained endpoint*" $header] && [llength [get_pins -quiet $name]]
            && [llength [find_timing_paths -to [get_pins $name] -path_delay max]]} {
            puts "guard: $name is timed by a path delay exception"
            continue
        }
        lappend findings "$header $name"
    }
    if {[llength $findings]} {
        guard_fail constrained $findings
    }
    puts "guard: constrained, check_setup clean"
}

# Fail on a macro that is unplaced, off the manufacturing grid, outside the core or over another
proc guard_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set findings {}
    foreach macro $macros {
        set name [$macro getName]
        if {![$macro isPlaced]} {
            lappend findings "$name is not placed"
            continue
        }
        lassign [$macro getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend findings "$name at $x $y is off the $grid dbu grid"
        }
        set box [$macro getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend findings "$name lies outside the core"
        }
    }
    for {set first 0} {$first < [llength $macros]} {incr first} {
        set a [[lindex $macros $first] getBBox]
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            set b [[lindex $macros $second] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend findings "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
            }
        }
    }
    if {[llength $findings]} {
        guard_fail macros $findings
    }
    puts "guard: macros legal, [llength $macros] checked"
}

# List the clock pins of every SRAM
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::macros} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Find the clock input of the gate that drives each SRAM clock pin
proc sram_gate_clock_pins {pins} {
    set gate_pins {}
    foreach iterm $pins {
        set gate [sram_clock_gate_of $iterm]
        if {$gate eq "NULL"} {
            error "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
        }
        lappend gate_pins [$gate findITerm CLK]
    }
    return $gate_pins
}

# Return the gate that drives an SRAM clock pin and nothing else, or NULL
proc sram_clock_gate_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return NULL
    }
    set gate NULL
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            if {$gate ne "NULL"} {
                return NULL
            }
            set gate [$other getInst]
        } else {
            incr loads
        }
    }
    if {$gate eq "NULL" || $loads != 1 || [[$gate getMaster] getName] ne $::sram_clock_gate} {
        return NULL
    }
    return $gate
}

# Fail on an SRAM clock pin that is not driven by a clock gate of its own, or
# on a gate whose clock input is left off the tree
proc guard_sram_clock_gates {} {
    set pins [sram_clock_pins]
    set findings {}
    foreach iterm $pins {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set gate [sram_clock_gate_of $iterm]
        set net [$iterm getNet]
        if {$gate eq "NULL"} {
            lappend findings "$name on [expr {$net eq "NULL" ? "no net" : [$net getName]}] is not driven by its own $::sram_clock_gate"
            continue
        }
        set clock [[$gate findITerm CLK] getNet]
        if {$clock eq "NULL" || [llength [$clock getITerms]] < 2} {
            lappend findings "[$gate getName], the gate of $name, has no clock"
        }
    }
    if {[llength $findings]} {
        guard_fail sram_clock_gates $findings
    }
    puts "guard: [llength $pins] SRAM clock pins, each on a clock gate of its own"
}

# Connect supply pins by the stored rules, then fail on any left open or on a broken grid
proc guard_supply {{grid_only 0}} {
    global_connect
    set block [ord::get_db_block]
    set findings {}
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set arguments [list -net [$net getName]]
        if {$grid_only} {
            lappend arguments -floorplanning
        }
        # The top has no supply pins until its bumps are placed
        if {[llength [$net getBTerms]] == 0} {
            lappend arguments -dont_require_terminals
        }
        if {[catch {check_power_grid {*}$arguments} message] || $message != 1} {
            lappend findings "check_power_grid [$net getName]: $message"
        }
    }
    if {[llength $findings]} {
        guard_fail supply $findings
    }
    puts "guard: supply connected, $pins pins"
}

# Apply a deliberately wrong input, to show that a guard catches it
proc apply_fault {} {
    if {[info exists ::env(FLOW_FAULT)] && [file extension $::env(FLOW_FAULT)] eq ".tcl"} {
        puts "guard: applying fault $::env(FLOW_FAULT)"
        uplevel #0 [list source $::env(FLOW_FAULT)]
    }
}
