# Top level placement

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
stage_begin place
load_stage 3_pdn
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# place once without the pins to stitch the chains by location
global_placement -skip_io -density $place_density

# Stitch the top's own chains on their bits, behind the bits that lead to the engines.
set top_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lassign [$inst getLocation] x y
    set row [expr {int($y / 3780)}]
    lappend top_flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
}
set top_flops [lsort -integer -index 0 [lsort -integer -index 1 $top_flops]]
set total [llength $top_flops]
set enable_net [scan_port_net [ord::get_db_block] $scan_enable_port]
set first 0
set chain 0
foreach bit $scan_top_bits {
  set last [expr {($chain + 1) * $total / [llength $scan_top_bits] - 1}]
  set members [lmap entry [lrange $top_flops $first $last] {lindex $entry 2}]
  set first [expr {$last + 1}]
  incr chain

  # keep a synchronizer's first stage off the chain end
  foreach pattern $scan_avoid_at_end {
    if {[string match $pattern [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
      break
    }
  }

  set previous [scan_port_net [ord::get_db_block] $scan_in_port\[$bit\]]
  foreach inst $members {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set previous [scan_output_net $inst]
  }
  scan_release_port [ord::get_db_block] $scan_out_port\[$bit\]
  [[ord::get_db_block] findBTerm $scan_out_port\[$bit\]] connect $previous
  puts "place: chain on bit $bit has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# buffer the ports
buffer_ports -inputs -outputs
puts "place: [dict get [cell_summary] cells] cells with port buffers"

# timing-driven placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Repair and legalize. Port and repair buffers land where the nearest free row is beyond
# the legalizer's reach, between memories and engines: give it the whole die.
repair_design
if {[catch {detailed_placement -max_displacement {4000 1500}} message]} {
  write_db $build_dir/4_place_failed.odb
  error "place: legalization failed, database in $build_dir/4_place_failed.odb: $message"
}
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3

repair_setup
source flow/$block/eco.tcl
detailed_placement -max_displacement {4000 1500}
optimize_mirroring
check_placement

# supplies of the added cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 4_place
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $build_dir/reports/4_place.endpoints.txt
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
save_stage 4_place
