# Detailed route

source flow/lib/common.tcl

read_db $out_dir/groute.odb
read_libs SS

# Route on the global guides within the level's layers
file mkdir $out_dir/reports
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
detailed_route -output_drc $out_dir/reports/route_drc.rpt -verbose 1
set markers [route_markers $out_dir/reports/route_drc.rpt]
puts "route: detailed route left $markers markers"
save_stage route
if {$markers > 0} {
    puts "route: the finish stage reroutes the nets of the $markers markers"
}
