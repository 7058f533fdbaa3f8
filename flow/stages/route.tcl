# Detailed routing

source flow/lib/stage.tcl
source flow/lib/report.tcl
stage_begin route
set ::clock_tree_built 1
load_stage 5_grt
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Fill the rows before detailed routing, without decap cells, which break Metal1 spacing here.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# detailed route
set end_iteration [expr {[info exists route_end_iteration] ? $route_end_iteration : 64}]
detailed_route -output_drc $build_dir/reports/6_route.drc.rpt -droute_end_iter $end_iteration
check_antennas -report_file $build_dir/reports/6_route.antenna.rpt

report_stage 6_route
save_stage 6_route
