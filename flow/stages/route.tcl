# Routing

source flow/lib/stage.tcl
source flow/lib/report.tcl
stage_begin route
set ::clock_tree_built 1
load_stage 5_cts
set_flow_dont_use

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/6_route.congestion.rpt
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -iterations 5
repair_timing -setup
repair_timing -hold -hold_margin [expr {[info exists hold_margin] ? $hold_margin : 0.03}]
detailed_placement
global_route -start_incremental
global_route -end_incremental
puts "route: global route done"

# Fill the rows before detailed routing, without decap cells, which break Metal1 spacing here.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# detailed route
detailed_route -output_drc $build_dir/reports/6_route.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter 64
check_antennas -report_file $build_dir/reports/6_route.antenna.rpt

report_stage 6_route
save_stage 6_route
