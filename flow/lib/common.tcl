# Session setup for OpenROAD stages

set block_name $::env(BLOCK)
set out_dir build/$block_name
source flow/lib/platform.tcl
source flow/$block_name/setup.tcl

set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads

# Hardened partitions come in as their placed abstracts
proc block_views {module corner} {
    set level [dict get {jre_lane lane jre_policy policy} $module]
    return [list build/$level/abstract/$module.lef build/$level/abstract/${module}_$corner.lib]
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

# Read the level's SDC in one mode
proc read_constraints {mode} {
    global level_name
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_MODE $mode
    read_sdc constraints/$level_name.sdc
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    puts "flow: wrote $out_dir/$name.odb"
}

suppress_message STA 1212
