# Detailed routing

source flow/lib/stage.tcl
source flow/lib/report.tcl
stage_begin route
set ::clock_tree_built 1
load_stage 5_grt
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# detailed route
set end_iteration [expr {[info exists route_end_iteration] ? $route_end_iteration : 64}]
detailed_route -output_drc $build_dir/reports/6_route.drc.rpt -droute_end_iter $end_iteration

# Keep the routed database ahead of antenna repair, whose reroutes can run for hours
# on a block that detailed routing left with violations.
save_stage 6_route_drt

# Repair antennas on the routed nets. The router reroutes only the nets that the diodes
# touch, because it runs in the same session.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  puts "route: antenna repair round $round"
  # A block routed on with global-route overflow must accept it here too (else GRT-0232).
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 \
    {*}[expr {[info exists grt_congestion_iterations] ? "-allow_congestion" : ""}]
  detailed_route -output_drc $build_dir/reports/6_route.drc.rpt -droute_end_iter $end_iteration
}
check_antennas -report_file $build_dir/reports/6_route.antenna.rpt

# Fill the rows once the diodes are in, without decap cells, which break Metal1 spacing here.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

report_stage 6_route
save_stage 6_route
