# Antenna repair on the routed database, without moving a placed cell

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/stages/drt_report.tcl
source flow/stages/antenna_procs.tcl
stage_begin antenna
# the block's reroute settings, read before $block names the database block
if {[file exists flow/$::block/reroute_settings.tcl]} {
  source flow/$::block/reroute_settings.tcl
}
set ::clock_tree_built 1
load_stage 6_route_eco
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
# Passes of each reroute: reroute_end_iteration where the block's reroute settings give
# it, else the route stage's bound.
set end_iteration [expr {[info exists route_end_iteration] ? $route_end_iteration : 64}]
if {[info exists reroute_end_iteration]} {
  set end_iteration $reroute_end_iteration
}
set rounds [expr {[info exists antenna_rounds] ? $antenna_rounds : 3}]

# The violations that routing left: route_eco writes its report only when detailed
# routing left some, and clears it first.
lassign [drt_report_nets $build_dir/reports/6_route.drc.rpt] violations nets
if {$violations > 0} {
  lassign [drt_report_nets $build_dir/reports/6_route_eco.drc.rpt] violations nets
}
puts "antenna: routing left $violations violations"

# Diode rounds with every placed cell locked, then splits (see repair_antenna_rounds).
# The rows are emptied of fillers only when a net is over the ratio. The rounds go on
# while routing leaves no more violations than it left before them, so that a few
# violations elsewhere do not hold the repair back.
set filled 0
if {[check_antennas] > 0} {
  remove_fillers
  set filled 1
}
lassign [repair_antenna_rounds $rounds $violations $end_iteration $violations] violations over
check_antennas -report_file $build_dir/reports/6_antenna.antenna.rpt

# refill the rows that the rounds emptied
if {$filled} {
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
}

report_stage 6_antenna
save_stage 6_antenna
