# Detailed route, fill and the final database

source flow/lib/common.tcl

read_db $out_dir/groute.odb
read_libs SS

# Route on the global guides within the level's layers
file mkdir $out_dir/reports
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
detailed_route -output_drc $out_dir/reports/route_drc.rpt -verbose 1
set markers 0
if {[file exists $out_dir/reports/route_drc.rpt]} {
    set channel [open $out_dir/reports/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "route: detailed route left $markers markers"
save_stage route

# Fill every free site with plain fillers of each Vt, since decap next to routed wires can break spacing
filler_placement [concat {*}[lmap vt $vt_list {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
guard_supply

save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
puts "finish: wrote $out_dir/final.def and $out_dir/final.v"

# Extract parasitics for the views and the reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
puts "finish: wrote $out_dir/final.spef"
if {$markers > 0} {
    error "route: $markers DRC markers after detailed route, see $out_dir/reports/route_drc.rpt"
}
