# Top clock plan

# Estimate clock wires on M5 and build the tree from BUFx12
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Leave the partitions' clock pins on the net, so that the tree builder
# clocks each of them early by the insertion delay that its view gives
# (min and max clock tree path) and its flops line up with the top's own
set macro_clock_pins {}


# Repeater chains to the partitions' clock pins
#   The tree builder balances each partition's clock pin against the top's
#   registers by the insertion delay of its view, but it ends the branch with
#   one repeater for up to 145 um of wire: in the fifth pass wire3441 drove
#   lanes 0 and 1 at 409.5 ps of slew at SS, and their own trees then ran
#   later than their views say (flat timing, 175 to 208 ps). A view's insertion
#   delay holds for a sharp edge only. So each pin gets a chain of its own from
#   its driver, a repeater every 70 um and the last 3 um outside the partition,
#   and then delay buffers before the pin until its arrival, counted from the
#   mean arrival at the top's registers, is back where the builder put it.
set partition_clock_spacing 70.0
set partition_clock_buffer BUFx12_ASAP7_75t_L
set partition_delay_buffer BUFx4_ASAP7_75t_L

# Mean arrival (SS, ps) at the clock pins of the top's own registers on clk
proc top_register_clock_mean {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -quiet [all_registers -clock_pins -clock [get_clocks clk] -edge_triggered]] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "clock: no register clock pin on clk has an arrival"
    }
    return [expr {$sum / $count}]
}

proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
        error "clock: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $arrival
}

# Put a buffer between a clock pin and its net, at a place in microns; return the new buffer's input
proc clock_buffer_before {iterm master location name} {
    set block [ord::get_db_block]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    # insert_buffer adds a number to the names it is given
    set made [insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
        -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $made]]
    if {$buffer eq "NULL"} {
        error "clock: insert_buffer made no $name"
    }
    foreach term {A Y} {
        [[$buffer findITerm $term] getNet] setSigType CLOCK
    }
    return [$buffer findITerm A]
}

proc after_clock_tree {} {
    global partition_clock_spacing partition_clock_buffer partition_delay_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set mean_before [top_register_clock_mean]
    set offsets [dict create]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "clock: partition [$inst getName] has no clock net"
        }
        lappend pins $iterm
        dict set offsets [$inst getName] [expr {[pin_arrival $iterm] - $mean_before}]
    }
    foreach iterm $pins {
        set inst [$iterm getInst]
        set name [$inst getName]
        lassign [$iterm getAvgXY] found px py
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            error "clock: the clock net of $name has no driving cell"
        }
        lassign [$driver getAvgXY] found dx dy
        # The chain's end stands 3 um outside the partition edge nearest the pin
        set box [$inst getBBox]
        set margin [expr {3 * $dbu}]
        set edges [list \
            [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $margin}] $py] \
            [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $margin}] $py] \
            [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -real -index 0 $edges] 0] gap ex ey
        # Repeaters along the path from the driver, x first, then y
        set run_x [expr {abs($ex - $dx)}]
        set run [expr {$run_x + abs($ey - $dy)}]
        set count [expr {max(1, int(ceil($run / double($dbu) / $partition_clock_spacing)))}]
        set load $iterm
        for {set k $count} {$k >= 1} {incr k -1} {
            set along [expr {$run * $k / double($count)}]
            if {$along <= $run_x} {
                set x [expr {$dx + ($ex > $dx ? 1 : -1) * $along}]
                set y $dy
            } else {
                set x $ex
                set y [expr {$dy + ($ey > $dy ? 1 : -1) * ($along - $run_x)}]
            }
            set load [clock_buffer_before $load $partition_clock_buffer \
                [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] clkbuf_${name}_$k]
        }
        puts [format "clock: %s/clk on a chain of %d repeaters over %.1f um" $name $count [expr {$run / double($dbu)}]]
    }
    # Delay the pins that the chains made early
    estimate_parasitics -placement
    set mean [top_register_clock_mean]
    foreach iterm $pins {
        set name [[$iterm getInst] getName]
        set wanted [dict get $offsets $name]
        set added 0
        while {[pin_arrival $iterm] - $mean < $wanted - 5.0} {
            if {$added == 12} {
                error "clock: $name/clk is still early after 12 delay buffers"
            }
            incr added
            # At the input of the chain's last repeater, which keeps driving the pin
            set last NULL
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set last [[$other getInst] findITerm A]
                }
            }
            lassign [$last getAvgXY] found bx by
            clock_buffer_before $last $partition_delay_buffer \
                [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] clkdly_${name}_$added
            estimate_parasitics -placement
            set mean [top_register_clock_mean]
        }
        set pin [get_pins $name/clk]
        puts [format "clock: %s/clk %+.1f ps from the registers' mean (the builder's %+.1f), %d delay buffers, slew %.1f ps" \
            $name [expr {[pin_arrival $iterm] - $mean}] $wanted $added [get_property $pin slew_max]]
    }
}
