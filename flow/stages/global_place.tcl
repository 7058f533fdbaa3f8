# Global placement, the stage that CI reaches

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
stage_begin global_place
load_stage 3_pdn
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# place once without the pins to stitch the chains by location
global_placement -skip_io -density $place_density
set bits [expr {[info exists scan_bits] ? $scan_bits : [lsearch -all [lrepeat $scan_chains x] x]}]
stitch_scan_chains $bits $scan_enable_port $scan_in_port $scan_out_port \
  [expr {[info exists scan_avoid_at_end] ? $scan_avoid_at_end : {}}]

# buffer the ports
buffer_ports -inputs -outputs

# timing-driven placement
global_placement -timing_driven -routability_driven -density $place_density

# legalize, so that every cell sits on a row and touches its rails
detailed_placement
check_placement

# supplies of the added cells
global_connect

estimate_parasitics -placement
report_stage 3_global_place
save_stage 3_global_place
write_def $build_dir/3_global_place.def
write_verilog $build_dir/3_global_place.v
