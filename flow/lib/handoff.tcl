# Hand-off session setup

source flow/lib/common.tcl

set handoff_top $::env(HANDOFF_TOP)
set handoff_out $::env(HANDOFF_OUT)
set handoff_partitions [dict create jre_lane $::env(HANDOFF_LANE) jre_policy $::env(HANDOFF_POLICY)]

# Take each partition's views from the revision's own build folder
proc block_views {module corner} {
    global handoff_partitions
    set folder [dict get $handoff_partitions $module]/views
    return [list $folder/$module.lef $folder/${module}_$corner.lib]
}

# Read the top's constraints in one mode, with the tree built, as sign-off
# reads them. The flow's fanout cap and fault hooks stay out.
proc read_top_sdc {mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    guarded_read_sdc [list constraints/top.sdc]
}

# Read the top's database with the partitions' views and its SPEF
proc open_top {corners} {
    global handoff_top
    read_db $handoff_top/final.odb
    if {[llength $corners] == 1} {
        read_libs [lindex $corners 0]
        read_spef $handoff_top/final.spef
    } else {
        read_corners $corners
        foreach corner $corners {
            read_spef -corner $corner $handoff_top/final.spef
        }
    }
    puts "handoff: read $handoff_top/final.odb at [join $corners {, }]"
}
