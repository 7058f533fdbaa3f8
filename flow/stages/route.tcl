# Detailed routing

source flow/lib/stage.tcl
source flow/lib/report.tcl
stage_begin route
set ::clock_tree_built 1
load_stage 5_grt
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# detailed route, with no report of an earlier run left to be read in its place
file delete -force $build_dir/reports/6_route.drc.rpt
set end_iteration [expr {[info exists route_end_iteration] ? $route_end_iteration : 64}]
detailed_route -output_drc $build_dir/reports/6_route.drc.rpt -droute_end_iter $end_iteration

# Keep the routed database ahead of antenna repair, whose reroutes can run for hours
# on a block that detailed routing left with violations.
save_stage 6_route_drt

# Count the violations that detailed routing left, from its report. A line that is
# neither a violation, a source, a box nor a comment stops the stage.
proc route_violations {report} {
  set count 0
  set handle [open $report r]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {$line ne "" && ![string match "srcs:*" $line] && ![string match "bbox*" $line]
              && ![string match "comment:*" $line]} {
      close $handle
      error "route: unparsed line '$line' in $report"
    }
  }
  close $handle
  return $count
}
set drc_left [route_violations $build_dir/reports/6_route.drc.rpt]
puts "route: detailed routing left $drc_left violations"

# Repair antennas on the routed nets. The router reroutes only the nets that the diodes
# touch, because it runs in the same session. Where detailed routing left violations,
# the rounds are skipped: on the engine left with 441, the first round's reroute rose to
# 6,663 and was at 1,751 after five passes of up to 8 minutes, so the rounds would end
# with more violations than they started with. The antenna report then lists the nets.
set antenna_rounds [expr {$drc_left == 0 ? 3 : 0}]
if {$drc_left > 0} {
  puts "route: antenna repair skipped, since detailed routing left $drc_left violations"
}
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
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
