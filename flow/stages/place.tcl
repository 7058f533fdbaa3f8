# Placement

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/stages/padding.tcl
stage_begin place

# Share of a region's area (um) taken by standard cells.
proc region_cell_density {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rx0 [expr {round($x0 * $dbu)}]
  set ry0 [expr {round($y0 * $dbu)}]
  set rx1 [expr {round($x1 * $dbu)}]
  set ry1 [expr {round($y1 * $dbu)}]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set w [expr {min([$box xMax], $rx1) - max([$box xMin], $rx0)}]
    set h [expr {min([$box yMax], $ry1) - max([$box yMin], $ry0)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area + double($w) * $h}]
    }
  }
  return [expr {$area / (double($rx1 - $rx0) * ($ry1 - $ry0))}]
}
load_stage 3_pdn
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place once without the pins to stitch the chains by location.
global_placement -skip_io -density $place_density

# Padding regions {x0 y0 x1 y1 sites} widen every cell placed there by the first
# placement, on both sides, so that legalization spreads them where detailed routing of
# an earlier run left its shorts. The log shows the cell density there before and after.
if {[info exists place_padding_regions]} {
  set block_db [ord::get_db_block]
  foreach region $place_padding_regions {
    lassign $region x0 y0 x1 y1 sites
    set padded {}
    foreach inst [get_cells *] {
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] isBlock]} {
        continue
      }
      set box [$db_inst getBBox]
      set cx [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set cy [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        lappend padded $inst
      }
    }
    puts "place: region ($x0 $y0 $x1 $y1) cell density [format %.3f [region_cell_density $x0 $y0 $x1 $y1]] at the first placement, [llength $padded] cells padded by $sites sites a side"
    set_placement_padding -instances $padded -left $sites -right $sites
  }
}

# Padding by master, after the regions, so that it holds where the two overlap.
pad_masters

# stitch the chains by location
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

if {[info exists place_padding_regions]} {
  foreach region $place_padding_regions {
    lassign $region x0 y0 x1 y1 sites
    puts "place: region ($x0 $y0 $x1 $y1) cell density [format %.3f [region_cell_density $x0 $y0 $x1 $y1]] placed"
  }
}

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
