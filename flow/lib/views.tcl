# Hand-off views of a routed partition

source flow/lib/common.tcl

# One corner a run, since several loaded at once give every view the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_db $out_dir/final.odb
read_libs $corner

read_spef $out_dir/final.spef

# Leave the port driver out of the arcs, since the top counts it on its own side
set ::sdc_driver ""
set ::clock_tree_built 1
read_constraints func

file mkdir $out_dir/views
write_timing_model -library_name ${top_module}_$corner $out_dir/views/${top_module}_$corner.lib
puts "views: wrote $out_dir/views/${top_module}_$corner.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/$top_module.lef
    write_verilog $out_dir/views/$top_module.v
    file copy -force $out_dir/final.spef $out_dir/views/$top_module.spef
    puts "views: wrote $out_dir/views/$top_module.lef, .v and .spef"
}
