# Stage runner with content hashes

set block [lindex $argv 0]
set stages [lrange $argv 1 end]
set out_dir build/$block
file mkdir $out_dir/logs

# Read the block's settings for its RTL list and level
set ::env(BLOCK) $block
source flow/lib/platform.tcl
source flow/$block/setup.tcl

set timeout_seconds [expr {[info exists ::env(FLOW_STAGE_TIMEOUT)] ? $::env(FLOW_STAGE_TIMEOUT) : 5400}]
set openroad "openroad -exit -no_splash -no_init -threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]"
set common {flow/lib/platform.tcl flow/lib/common.tcl flow/lib/guards.tcl}
set sdc constraints/$level_name.sdc

# Inputs from other levels
set outline_inputs {}
set view_inputs {}
if {$block eq "lane"} {
    set outline_inputs build/policy/outline.tcl
}
foreach module $hard_blocks {
    set other [dict get {jre_lane lane jre_policy policy} $module]
    lappend outline_inputs build/$other/outline.tcl
    foreach corner {SS} {
        lappend view_inputs build/$other/views/$module.lef build/$other/views/${module}_$corner.lib \
            build/$other/views/${module}_m6.txt
    }
}

# A level's own placement hook, sourced by its clock plan
set clock_plan [concat flow/$block/clock.tcl [glob -nocomplain flow/$block/placement.tcl]]

set picture_lefs [concat $tech_lef [cell_lefs] [lmap macro $macros {string cat $lef_dir/$macro.lef}] \
    [lsearch -all -inline -glob $view_inputs *.lef]]

set table [dict create \
    synth [list [list "yosys -c flow/lib/synth.tcl"] \
        [concat flow/lib/synth.tcl flow/lib/platform.tcl flow/$block/setup.tcl $rtl_files] \
        [list $out_dir/synth.v]] \
    scan [list [list "$openroad flow/lib/scan.tcl"] \
        [concat flow/lib/scan.tcl $common flow/$block/setup.tcl $out_dir/synth.v $view_inputs] \
        [list $out_dir/scan.odb]] \
    floorplan [list [list "$openroad flow/lib/floorplan.tcl"] \
        [concat flow/lib/floorplan.tcl flow/lib/pins.tcl flow/lib/partition_grid.tcl $common \
            flow/$block/setup.tcl flow/$block/floorplan.tcl $out_dir/scan.odb $outline_inputs $view_inputs] \
        [list $out_dir/floorplan.odb $out_dir/outline.tcl]] \
    place [list [list "$openroad flow/lib/place.tcl"] \
        [concat flow/lib/place.tcl flow/lib/stitch.tcl $common flow/$block/setup.tcl $clock_plan \
            $sdc $out_dir/floorplan.odb $view_inputs] \
        [list $out_dir/place.odb]] \
    report [list [list "$openroad flow/lib/report.tcl" "\$PYTHON_EXE flow/lib/picture.py $out_dir/place.def $out_dir/place.png $picture_lefs"] \
        [concat flow/lib/report.tcl flow/lib/picture.py $common $clock_plan $sdc $out_dir/place.odb $view_inputs] \
        [list $out_dir/reports/place_summary.txt $out_dir/place.png]] \
    abstract [list [lmap corner {SS FF TT} {string cat "env ABSTRACT_CORNER=$corner " $openroad " flow/lib/abstract.tcl"}] \
        [concat flow/lib/abstract.tcl $common flow/$block/setup.tcl $sdc $out_dir/place.odb] \
        [concat $out_dir/abstract/$top_module.lef [lmap corner {SS FF TT} {string cat $out_dir/abstract/${top_module}_$corner.lib}]]] \
    cts [list [list "$openroad flow/lib/cts.tcl" "$openroad flow/lib/repair.tcl" "$openroad flow/lib/shift_hold.tcl"] \
        [concat flow/lib/cts.tcl flow/lib/repair.tcl flow/lib/shift_hold.tcl flow/lib/edit.tcl $common flow/$block/setup.tcl \
            $clock_plan $sdc $out_dir/place.odb $view_inputs] \
        [list $out_dir/cts.odb]] \
    groute [list [list "$openroad flow/lib/groute.tcl"] \
        [concat flow/lib/groute.tcl flow/lib/edit.tcl $common flow/$block/setup.tcl $clock_plan $sdc \
            $out_dir/cts.odb $view_inputs] \
        [list $out_dir/groute.odb]] \
    droute [list [list "$openroad flow/lib/droute.tcl"] \
        [concat flow/lib/droute.tcl $common flow/$block/setup.tcl $out_dir/groute.odb $view_inputs] \
        [list $out_dir/route.odb]] \
    finish [list [list "env FINISH_CORNER=SS $openroad flow/lib/finish.tcl" "env FINISH_CORNER=FF $openroad flow/lib/finish.tcl"] \
        [concat flow/lib/finish.tcl flow/lib/edit.tcl flow/lib/extract.tcl $common flow/$block/setup.tcl $sdc \
            $out_dir/route.odb $view_inputs] \
        [list $out_dir/finish.odb $out_dir/finish.spef]] \
    eco [list [list "env ECO_CORNER=SS $openroad flow/lib/eco.tcl" "env ECO_CORNER=FF $openroad flow/lib/eco.tcl"] \
        [concat flow/lib/eco.tcl flow/lib/edit.tcl flow/lib/extract.tcl $common flow/$block/setup.tcl $sdc \
            $out_dir/finish.odb $out_dir/finish.spef $view_inputs] \
        [list $out_dir/final.odb $out_dir/final.def $out_dir/final.v $out_dir/final.spef]] \
    gds [list [list "tclsh flow/lib/gds.tcl $block"] \
        [concat flow/lib/gds.tcl flow/lib/platform.tcl flow/$block/setup.tcl $out_dir/final.def] \
        [list $out_dir/final.gds]] \
    views [list [lmap corner {SS FF TT} {string cat "env VIEW_CORNER=$corner " $openroad " flow/lib/views.tcl"}] \
        [concat flow/lib/views.tcl $common flow/$block/setup.tcl $sdc $out_dir/final.odb $out_dir/final.spef] \
        [concat [lmap suffix {.lef .v .spef _SS.lib _FF.lib _TT.lib _m6.txt} {string cat $out_dir/views/$top_module$suffix}]]] \
]

# Hash the content of every input, so that a stage reruns only when one of them really changed
proc content_hash {files {fault 0}} {
    set lines {}
    foreach file $files {
        if {![file exists $file]} {
            error "stage: input $file is missing"
        }
        lappend lines "$file [lindex [exec sha256sum $file] 0]"
    }
    if {[info exists ::env(RTL_FILES)]} {
        lappend lines "RTL_FILES $::env(RTL_FILES)"
    }
    if {$fault && [info exists ::env(FLOW_FAULT)]} {
        lappend lines "FLOW_FAULT $::env(FLOW_FAULT) [lindex [exec sha256sum $::env(FLOW_FAULT)] 0]"
    }
    set scratch [file join $::out_dir logs .hash_input]
    set channel [open $scratch w]
    puts $channel [join $lines \n]
    close $channel
    return [lindex [exec sha256sum $scratch] 0]
}

foreach stage $stages {
    if {![dict exists $table $stage]} {
        error "stage: unknown stage $stage"
    }
    lassign [dict get $table $stage] command inputs outputs
    set hash [content_hash $inputs [expr {$stage eq "place"}]]
    set stamp $out_dir/$stage.hash
    set current 1
    if {![file exists $stamp]} {
        set current 0
    } else {
        set channel [open $stamp]
        set previous [string trim [read $channel]]
        close $channel
        if {$previous ne $hash} {
            set current 0
        }
    }
    foreach output $outputs {
        if {![file exists $output]} {
            set current 0
        }
    }
    if {$current} {
        puts "stage: $block $stage is up to date"
        continue
    }

    # Run the tool, keep its log, and echo the flow's own progress lines
    file delete $stamp
    set log $out_dir/logs/$stage.log
    puts "stage: $block $stage started [clock format [clock seconds] -format %H:%M:%S], log in $log"
    set start [clock seconds]
    set pattern {^(synth|scan|floorplan|place|stitch|report|abstract|picture|flow|guard|clock|route|finish|gds|views|eco):|ERROR|Error|error:}
    set steps [lmap step $command {string cat "timeout $timeout_seconds " $step}]
    set script "set -o pipefail; export BLOCK=$block; ( [join $steps { && }] ) 2>&1 | tee $log | { grep --line-buffered -E '$pattern' || true; }"
    if {[catch {exec bash -c $script >@ stdout 2>@ stderr} message]} {
        puts "stage: $block $stage FAILED after [expr {[clock seconds] - $start}] s, see $log"
        exit 1
    }
    foreach output $outputs {
        if {![file exists $output]} {
            puts "stage: $block $stage left no $output"
            exit 1
        }
    }
    set channel [open $stamp w]
    puts $channel $hash
    close $channel
    puts "stage: $block $stage done in [expr {[clock seconds] - $start}] s"
}
