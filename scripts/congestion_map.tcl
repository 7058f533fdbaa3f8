# Global-route congestion map of a block

source flow/lib/stage.tcl
stage_begin congestion
read_kit {slow}
set source [expr {[info exists ::env(CONGESTION_SOURCE)] ? $::env(CONGESTION_SOURCE) : "5_grt"}]
read_db $build_dir/$source.odb

# route again, since the database keeps no router state
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# dump every routing cell
if {[info commands gui::enabled] eq "" || ![gui::enabled]} {
  error "congestion: run under openroad -gui (QT_QPA_PLATFORM=offscreen) for the heat map"
}
set heatmap $build_dir/reports/${source}_congestion.csv
gui::dump_heatmap Routing $heatmap
set handle [open $heatmap]
gets $handle
set cells 0
set over 0
set busy 0
set worst 0.0
while {[gets $handle line] >= 0} {
  set value [lindex [split $line ,] 4]
  incr cells
  if {$value > 100.0} {
    incr over
  }
  if {$value > 90.0} {
    incr busy
  }
  set worst [expr {max($worst, $value)}]
}
close $handle
puts [format "congestion: %d of %d routing cells over 90%%, %d over capacity, worst %.1f%%" $busy $cells $over $worst]

# macro outlines for the picture
set handle [open $build_dir/reports/${source}_macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle [list [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $handle
