# Routing repair of what detailed routing left

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/stages/drt_report.tcl
stage_begin route_eco
set ::clock_tree_built 1
load_stage 6_route
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

lassign [drt_report_nets $build_dir/reports/6_route.drc.rpt] violations nets
puts "route_eco: detailed routing left $violations violations on [llength $nets] nets"

# Route on from the routed database, with every wire kept: the router's passes then start
# at the violations that detailed routing left. Detailed routing stops after
# route_end_iteration passes, and on the engine at 58% it stopped at 44 violations while
# still falling (85, 74, 44 in its last three passes). Routing on took them to 43 in five
# short passes and then to 33, 30, 13, 13, 12 and 12, with a pass over the stubborn
# places of about 40 minutes at 8 threads every second pass, so this stage is bounded by
# route_eco_end_iteration passes (8 unless the setup says). Taking the named nets' wires
# off instead, as this stage did before, rose from 44 to 657 there and stayed near 220,
# since those nets start again from their guides through the crowded places.
set continue_iteration [expr {[info exists route_eco_end_iteration] ? $route_eco_end_iteration : 8}]
set rerouted [expr {$violations > 0}]
if {$violations > 0} {
  remove_fillers
  file delete -force $build_dir/reports/6_route_eco.drc.rpt
  detailed_route -output_drc $build_dir/reports/6_route_eco.drc.rpt -droute_end_iter $continue_iteration
  lassign [drt_report_nets $build_dir/reports/6_route_eco.drc.rpt] violations nets
  puts "route_eco: routing on with every wire kept left $violations violations"
}
if {$rerouted} {
  # Leave antenna repair for now. On the engine, the first round after a clean ECO put in
  # 86 diodes, and its reroute rose from 0 to 4,614 violations (513 after three passes),
  # as the rounds in detailed routing had done; the nets over the ratio are reported.
  check_antennas -report_file $build_dir/reports/6_route.antenna.rpt

  # refill the rows
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
}

report_stage 6_route_eco
save_stage 6_route_eco
