# Floorplan

source flow/lib/stage.tcl
source flow/lib/report.tcl
stage_begin floorplan

# link the netlist
read_kit {slow fast}
read_verilog $::env(FLOW_SYNTH_DIR)/$design.v
link_design $design
read_kit_rc
read_constraints $sdc_func
puts "floorplan: linked [llength [get_cells *]] cells"

# Remove the buffers that ABC added for its own load model, so that placement
# buffers from real wire lengths instead.
remove_buffers
puts "floorplan: [dict get [cell_summary] cells] cells without synthesis buffers"

# Swap flops for scan flops now, because scan_replace fails once the grid is built.
scan_replace

# give every tie load its own cell
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}
set summary [cell_summary]
puts "floorplan: [dict get $summary flops] flops after scan replacement, cell area [format %.0f [dict get $summary area]] um2"

# die, rows, tracks and pins
source flow/$block/floorplan.tcl

# record the starting figures
set die [[ord::get_db_block] getDieArea]
set handle [open $build_dir/reports/2_floorplan.figures w]
foreach {key value} [list \
    utilization [format %.4f [core_utilization]] \
    cell_area_um2 [format %.1f [dict get [cell_summary] area]] \
    die_width_um [ord::dbu_to_microns [$die dx]] \
    die_height_um [ord::dbu_to_microns [$die dy]]] {
  puts $handle "$key $value"
  puts "floorplan: $key $value"
}
close $handle
save_stage 2_floorplan
