# Abstract views of a placed partition

source flow/lib/common.tcl

# One corner a session, since several loaded at once give every view the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
read_db $out_dir/place.odb
read_libs $corner

# The views leave out the port driver, which the top counts on its own side
set ::sdc_driver ""
read_constraints func
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $out_dir/abstract
write_timing_model $out_dir/abstract/${top_module}_$corner.lib
puts "abstract: wrote $out_dir/abstract/${top_module}_$corner.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$top_module.lef
    puts "abstract: wrote $out_dir/abstract/$top_module.lef"
}
