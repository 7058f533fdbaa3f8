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

# Buffer every signal pin of the memories beside the pin. Sign-off read the second routed
# top's memory outputs at up to 120.7 fF against the memories' 64 fF limit (46 A_DOUT
# pins at the slow corner) and their data inputs at up to 1.035 ns of slew against
# 0.5952 ns, where the flow's repairs, working on estimated wires, had left them. A
# buffer beside each pin leaves the memory one short wire to drive or be driven by, and
# the memory's own output delay falls with its load (5.29 to 5.16 ns at the slow corner
# between 64 and 5 fF), which pays for the buffer on the read path. Clock pins and pins
# held by tie cells are left as they are.
set memory_buffers 0
foreach memory [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $memory] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {[string match *CLK $name] || [string match *BIST* $name] || $direction ni {input output}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set tied 0
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$direction eq "output"} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location \
        -buffer_name memory_out_$memory_buffers -net_name memory_out_net_$memory_buffers
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [list $pin] -location $location \
        -buffer_name memory_in_$memory_buffers -net_name memory_in_net_$memory_buffers
    }
    incr memory_buffers
  }
}
puts "place: $memory_buffers memory pins buffered"
estimate_parasitics -placement

# Repair and legalize. Port and repair buffers land where the nearest free row is beyond
# the legalizer's reach, between memories and engines: give it the whole die
# (detail_place_max_displacement in the settings).
repair_design
if {[catch {detailed_placement -max_displacement $detail_place_max_displacement} message]} {
  write_db $build_dir/4_place_failed.odb
  error "place: legalization failed, database in $build_dir/4_place_failed.odb: $message"
}
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3

repair_setup
source flow/$block/eco.tcl
detailed_placement -max_displacement $detail_place_max_displacement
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
