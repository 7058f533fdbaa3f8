# Trial global route of the top

source flow/lib/stage.tcl
source flow/lib/report.tcl
stage_begin global_route
load_stage 4_place

# route layers and capacity
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Allow congestion, so that an overflow is measured and mapped instead of stopping the run.
# The repair iterations are bounded because each takes about a minute at this size.
set congestion_report $::build_dir/reports/4_groute_congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $congestion_report

# time on global-route parasitics
estimate_parasitics -global_routing
report_stage 4_groute
report_tns -digits 3
report_wns -digits 3

# Dump the congestion of every routing cell; the map needs the router's state in this session.
set heatmap $::build_dir/reports/4_groute_congestion.csv
if {[info commands gui::enabled] ne "" && [gui::enabled]} {
  gui::dump_heatmap Routing $heatmap
  set handle [open $heatmap]
  gets $handle
  set cells 0
  set over 0
  set worst 0.0
  while {[gets $handle line] >= 0} {
    set value [lindex [split $line ,] 4]
    incr cells
    if {$value > 100.0} {
      incr over
    }
    set worst [expr {max($worst, $value)}]
  }
  close $handle
  puts [format "global_route: %d of %d routing cells over capacity, worst %.1f%%" $over $cells $worst]
} else {
  puts "global_route: no GUI in this session, so no congestion map"
}

# macro outlines for the map
set handle [open $::build_dir/reports/4_groute_macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle [list [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $handle

write_def $::build_dir/4_groute.def
save_stage 4_groute
