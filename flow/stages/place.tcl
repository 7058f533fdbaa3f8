# Placement

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
stage_begin place
load_stage 3_pdn
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place once without the pins to stitch the chains by location.
global_placement -skip_io -density $place_density
set bits [expr {[info exists scan_bits] ? $scan_bits : [lsearch -all [lrepeat $scan_chains x] x]}]
stitch_scan_chains $bits $scan_enable_port $scan_in_port $scan_out_port \
  [expr {[info exists scan_avoid_at_end] ? $scan_avoid_at_end : {}}]

# buffer the ports
buffer_ports -inputs -outputs
puts "place: [dict get [cell_summary] cells] cells with port buffers"

# timing-driven placement
global_placement -timing_driven -routability_driven -density $place_density

# repair and legalize
repair_design
detailed_placement
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3

repair_setup
source flow/$block/eco.tcl
detailed_placement
optimize_mirroring
check_placement

# supplies of the added cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
