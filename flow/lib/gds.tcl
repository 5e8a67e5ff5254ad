# GDS of a routed level, streamed by KLayout

set block [lindex $argv 0]
set out_dir build/$block
set ::env(BLOCK) $block
source flow/lib/platform.tcl
source flow/$block/setup.tcl

# Write a run-time technology file whose LEF list matches the database
set lefs [concat $tech_lef [cell_lefs] [lmap macro $macros {string cat $lef_dir/$macro.lef}]]
foreach module $hard_blocks {
    set level [dict get {jre_lane lane jre_policy policy} $module]
    lappend lefs build/$level/views/$module.lef
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output [file normalize $out_dir/klayout.lyt] --lef-files {*}[lmap lef $lefs {file normalize $lef}] \
    --reference-dir [file normalize $out_dir] >@ stdout 2>@ stderr
puts "gds: wrote $out_dir/klayout.lyt"

# Merge the cells' GDS, and the partitions' for a top; the fake SRAMs have none
set layouts [lmap vt $vt_list {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
foreach module $hard_blocks {
    set level [dict get {jre_lane lane jre_policy policy} $module]
    lappend layouts [file normalize build/$level/final.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set log [open $out_dir/logs/gds_stream.log w]
set status [catch {exec klayout -zz -rd design_name=$top_module -rd in_def=[file normalize $out_dir/final.def] \
    -rd in_files=[join $layouts " "] -rd seal_file= -rd out_file=[file normalize $out_dir/final.gds] \
    -rd tech_file=[file normalize $out_dir/klayout.lyt] -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py 2>@1} output]
puts $log $output
close $log
foreach line [split $output \n] {
    if {[regexp {ERROR|WARNING} $line]} {
        puts "gds: $line"
    }
}
if {$status} {
    puts "gds: KLayout failed, see $out_dir/logs/gds_stream.log"
    exit 1
}
puts "gds: wrote $out_dir/final.gds"
