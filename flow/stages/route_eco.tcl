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
set end_iteration [expr {[info exists route_end_iteration] ? $route_end_iteration : 64}]

# Route on from the routed database first, with every wire kept: the router's passes
# then start at the violations it left. detailed routing stops after route_end_iteration
# passes, and on the engine at 58% it stopped at 44 violations while still falling
# (85, 74, 44 in its last three passes). Taking the named nets' wires off instead rose
# from 44 to 657 there and stayed near 220, since the nets then start again from their
# guides through the crowded places. So that is left as the second step, for what the
# continued passes leave (six violations on an earlier engine took 21 passes and 24
# minutes that way).
set rerouted [expr {$violations > 0}]
if {$violations > 0} {
  remove_fillers
  file delete -force $build_dir/reports/6_route_eco.drc.rpt
  detailed_route -output_drc $build_dir/reports/6_route_eco.drc.rpt -droute_end_iter $end_iteration
  lassign [drt_report_nets $build_dir/reports/6_route_eco.drc.rpt] violations nets
  puts "route_eco: routing on with every wire kept left $violations violations"
}
if {$violations > 0} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_eco: the report names net $name, which the database lacks"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  file delete -force $build_dir/reports/6_route_eco.drc.rpt
  detailed_route -output_drc $build_dir/reports/6_route_eco.drc.rpt -droute_end_iter $end_iteration
  lassign [drt_report_nets $build_dir/reports/6_route_eco.drc.rpt] violations nets
  puts "route_eco: rerouting the nets named left $violations violations"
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
