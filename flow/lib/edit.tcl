# Edits of a placed or routed design

# Open a routed database at one corner, as sign-off times it
proc open_routed {odb corner} {
    global platform_dir dont_use max_layer
    read_db $odb
    read_libs $corner
    set ::clock_tree_built 1
    read_constraints func
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
    set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
    set_propagated_clock [all_clocks]
}

# List each net's pins with their cells and places, so that an edit can tell which nets it changed
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@$x,$y"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc net_guides {net} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return [lsort $boxes]
}

# Name every net that a clock reaches in the timing graph. The graph follows
# the clock through buffers, clock gates and the partitions' repeater chains,
# where a pin's Liberty clock attribute marks only the registers' clock pins.
proc clock_net_names {} {
    set names [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set names [$net getName] 1
    }
    return $names
}

# Fail on a cell that an edit added to a clock net, since the clock plan owns those nets
proc guard_clock_free {added} {
    set block [ord::get_db_block]
    set clock_nets [clock_net_names]
    set findings {}
    foreach name $added {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
                lappend findings "$name/[[$iterm getMTerm] getName] is on the clock net [$net getName]"
            }
        }
    }
    if {[llength $findings]} {
        guard_fail clock_free $findings
    }
    puts "guard: no added cell on the [dict size $clock_nets] clock nets, [llength $added] checked"
}

# Repair slew and load with the test controls free where the level asks for
# it, since func mode's case analysis hides their nets from repair_design
proc repair_design_free {args} {
    global free_test_controls
    set held [expr {[info exists free_test_controls] ? [get_ports -quiet {scan_en test_mode}] : {}}]
    if {[llength $held]} {
        unset_case_analysis $held
    }
    repair_design {*}$args
    if {[llength $held]} {
        set_case_analysis 0 $held
    }
}

# Load pins over the slew limit, by net, leaving out the clock network
proc slow_input_pins {report tag} {
    report_check_types -max_slew -violators -no_line_splits > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set clock_nets [clock_net_names]
    set pins_of [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $clock_nets $net]} {
            puts "$tag left the slow clock pin $name on $net to the clock plan"
            continue
        }
        dict lappend pins_of $net $pin
    }
    return $pins_of
}

# Extract the routes and time on them. The extraction runs on a snapshot in
# a session of its own, since extract_parasitics drops the router's patches,
# and a later detailed route in the same session then found most nets broken
# (DRT-0206).
proc time_routed {name} {
    global out_dir threads
    set snapshot $out_dir/reports/$name.odb
    write_db $snapshot
    exec env EXTRACT_ODB=$snapshot EXTRACT_SPEF=$out_dir/reports/$name.spef \
        openroad -exit -no_splash -no_init -threads $threads flow/lib/extract.tcl >@ stdout 2>@ stderr
    read_spef $out_dir/reports/$name.spef
    file delete $snapshot
    return $out_dir/reports/$name.spef
}

# Run an edit, legalize the cells that it added or resized, and bring the
# routes up to date. The level says how far:
#   placed   every cell may move in legalization
#   global   the nets of moved cells get new global routes
#   routed   unchanged cells stay put, and every changed net gets new guides
#            and a new detailed route
# Options: -tag (start of the progress lines), -nets (more nets to route
# again), -drc (the router's marker report), -displacement (legalization's
# limit in microns), -congestion (the global router's report).
# Returns a dict of the cells added, the nets routed again and the markers.
# Route, and where the router finds a pin without an access point
# (DRT-1231), take the wires of that pin's net off and route again. The
# policy's FF repair round stopped so on the scan input of a register that
# the round had not touched, beside a new hold buffer; the same cure served
# a block's hold ECO before.
proc route_with_access_retry {report tag} {
    set block [ord::get_db_block]
    set capture $report.route.log
    for {set attempt 1} {1} {incr attempt} {
        utl::teeFileBegin $capture
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        utl::teeFileEnd
        set channel [open $capture]
        set text [read $channel]
        close $channel
        file delete $capture
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$attempt > 3 || ![string match *DRT-1231* $message] || ![llength $pins]} {
            error $message
        }
        foreach {match name} $pins {
            set cut [string last / $name]
            set inst_name [string range $name 0 [expr {$cut - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "$tag no instance for the pin $name without access point"
            }
            set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "$tag $name had no access point, the wires of [expr {$net eq "NULL" ? "no net" : [$net getName]}] taken off, routing again"
        }
    }
}

proc legalize_edit {level edit args} {
    set options [dict merge {-tag flow: -nets {} -drc {} -displacement {} -congestion {}} $args]
    set tag [dict get $options -tag]
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    if {$level eq "routed"} {
        set before [net_pins $block]
        global_route -start_incremental
    }

    uplevel 1 $edit

    # Legalize, with unchanged cells locked on a routed design
    if {$level eq "global"} {
        global_route -start_incremental
    }
    set locked {}
    if {$level eq "routed"} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    set limit [dict get $options -displacement]
    detailed_placement {*}[expr {[llength $limit] ? [list -max_displacement $limit] : {}}]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]]} {
            lappend added [$inst getName]
        }
    }

    if {$level eq "placed"} {
        estimate_parasitics -placement
        return [dict create added $added routed 0 markers 0]
    }
    if {$level eq "global"} {
        set report [dict get $options -congestion]
        global_route -end_incremental {*}[expr {$report ne "" ? [list -congestion_report_file $report] : {}}]
        estimate_parasitics -global_routing
        return [dict create added $added routed 0 markers 0]
    }

    # Changed nets, and those the caller names
    set after [net_pins $block]
    set changed [dict get $options -nets]
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    set changed [lsort -unique $changed]
    if {![llength $changed]} {
        global_route -end_incremental
        puts "$tag changed no net"
        return [dict create added $added routed 0 markers 0]
    }

    # Give the changed nets new guides. The incremental global route reroutes
    # only a net whose pins moved to another gcell: a resized cell, a
    # reconnected pin or a destroyed wire kept the old guides (200 of 200 nets
    # in a test on the lane). So each changed net loses one pin for a first
    # incremental pass and gets it back for a second, which routes it anew.
    # A global route of the changed nets alone (set_nets_to_route) gave new
    # guides as well, but the next incremental session in the same run then
    # stopped with GRT-0703.
    set old_guides [dict create]
    set held {}
    foreach name $changed {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "edit: no net $name to route again"
        }
        dict set old_guides $name [net_guides $net]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set iterm [lindex [$net getITerms] end]
        if {$iterm ne ""} {
            $iterm disconnect
            lappend held $iterm $net
        }
    }
    global_route -end_incremental
    global_route -start_incremental
    foreach {iterm net} $held {
        $iterm connect $net
    }
    global_route -end_incremental
    set moved 0
    dict for {name guides} $old_guides {
        if {[net_guides [$block findNet $name]] ne $guides} {
            incr moved
        }
    }
    puts "$tag rerouting [llength $changed] nets, $moved of them on guides other than before"

    set report [dict get $options -drc]
    route_with_access_retry $report $tag
    set markers [route_markers $report]
    puts "$tag detailed route left $markers markers"
    if {$markers > 0} {
        puts "$tag WARNING $markers DRC markers after the repair route, see $report"
    }
    return [dict create added $added routed [llength $changed] markers $markers]
}
