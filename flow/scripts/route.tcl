# Detailed routing on M2 to M6 (tile) or M7 (top) along the global routes
source flow/scripts/setup.tcl
read_db $build/7_groute.odb

set top_layer [dict get {signal_tile M6 signal_array M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $build/8_route_drc.rpt -output_maze $build/8_route_maze.log -verbose 1

set violations [detailed_route_num_drvs]
set summary [open $build/8_route_summary.rpt w]
puts $summary "router violations $violations"
close $summary

write_db $build/8_route.odb
