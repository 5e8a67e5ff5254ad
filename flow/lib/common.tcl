# Session setup for OpenROAD stages

set block_name $::env(BLOCK)
set out_dir build/$block_name
source flow/lib/platform.tcl
source flow/lib/guards.tcl
source flow/$block_name/setup.tcl

set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads

# Hardened partitions come in as the hand-off views of their routed databases,
# each corner's Liberty written in a session of its own
proc block_views {module corner} {
    set level [dict get {jre_lane lane jre_policy policy} $module]
    return [list build/$level/views/$module.lef build/$level/views/${module}_$corner.lib]
}

proc read_lefs {} {
    global tech_lef lef_dir macros hard_blocks
    read_lef $tech_lef
    foreach lef [cell_lefs] {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef $lef_dir/$macro.lef
    }
    foreach module $hard_blocks {
        read_lef [lindex [block_views $module SS] 0]
    }
}

proc read_libs {corner} {
    global lib_dir macros hard_blocks
    foreach lib [cell_libs $corner] {
        read_liberty $lib
    }
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
    foreach module $hard_blocks {
        read_liberty [lindex [block_views $module $corner] 1]
    }
}

# Read several corners into one session, slow first for setup, fast for hold
proc read_corners {corners} {
    global lib_dir macros hard_blocks
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [cell_libs $corner] {
            read_liberty -corner $corner $lib
        }
        foreach macro $macros {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
        foreach module $hard_blocks {
            read_liberty -corner $corner [lindex [block_views $module $corner] 1]
        }
    }
}

# Slack figures of the loaded corners, in ps
proc slack_summary {} {
    set fields {}
    foreach scene [sta::scenes] {
        set name $scene
        lappend fields [format "%s setup %.1f tns %.1f hold %.1f" $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    return [join $fields ", "]
}

# Read the level's SDC in one mode, with a faulty extra SDC if one is given
proc read_constraints {mode} {
    global level_name
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_MODE $mode
    set files [list constraints/$level_name.sdc]
    if {[info exists ::env(FLOW_FAULT)] && [file extension $::env(FLOW_FAULT)] eq ".sdc"} {
        puts "guard: applying fault $::env(FLOW_FAULT)"
        lappend files $::env(FLOW_FAULT)
    }
    guarded_read_sdc $files

    # Cap the fanout that repair leaves, where the level asks for it
    global repair_fanout
    if {[info exists repair_fanout]} {
        set_max_fanout $repair_fanout [current_design]
    }
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    puts "flow: wrote $out_dir/$name.odb"
}

suppress_message STA 1212

# Open a database with the tree built, timed at SS and FF with propagated clocks
proc open_timed {odb mode {clock_plan 1}} {
    global platform_dir block_name dont_use max_layer
    read_db $odb
    read_corners {SS FF}
    set ::clock_tree_built 1
    read_constraints $mode
    source $platform_dir/setRC.tcl
    if {$clock_plan} {
        source flow/$block_name/clock.tcl
    }
    set_dont_use $dont_use
    set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
    set_propagated_clock [all_clocks]
}

# Count the markers in a detailed router's report
proc route_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $markers
}

# Extract the routed database into a SPEF. The extractor takes via
# resistance from the technology, which has none, so set the platform's
# cut resistances (ohms) first, as sign-off does.
proc extract_routed {spef} {
    global platform_dir
    set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    dict for {layer ohms} $cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
