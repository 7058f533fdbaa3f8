# Global routing

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/stages/padding.tcl
stage_begin grt
set ::clock_tree_built 1
load_stage 5_cts
pad_masters
set_flow_dont_use
source flow/$block/clock.tcl

# A block may widen the legalizer's reach (detail_place_max_displacement, um in x and y),
# where repair buffers can land far from a free row.
set detail_place_args [expr {[info exists detail_place_max_displacement]
  ? [list -max_displacement $detail_place_max_displacement] : {}}]

# Put a diode beside each hardened block input and each gate a block drives, because the
# block's abstract has no antenna values and check_antennas cannot see those nets.
if {[llength $hard_blocks] > 0} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } else {
        set targets [lsearch -all -inline -not [$net getITerms] $iterm]
      }
      foreach target $targets {
        set box [$target getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set diode [odb::dbInst_create [ord::get_db_block] $diode_master antenna_block_$diodes]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
      }
    }
  }
  puts "route: $diodes diodes at hardened block pins and the gates they drive"
  global_connect
  detailed_placement {*}$detail_place_args
  check_placement
}

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Where the block bounds the overflow iterations, which take minutes each on the top's
# die, route on with what overflow is left, so that detailed routing shows where it lands.
set route_args {}
set end_args {}
if {[info exists grt_congestion_iterations]} {
  lappend route_args -allow_congestion -verbose -congestion_iterations $grt_congestion_iterations
  lappend end_args -allow_congestion
}
global_route {*}$route_args -congestion_report_file $build_dir/reports/6_route.congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3

# Repair slew and capacitance on the routed wire lengths first. Placement repaired them
# on Steiner estimates, and on the engine a buf_1 then drove 0.337 pF at 2.1 ns of slew
# on the worst setup path at global route. The flow limits slew to 1.0 ns at the slow
# corner (the kit allows 2.5 ns) unless a block sets flow_max_transition_ns; sign-off
# keeps the constraints as written. -allow_congestion is set anew by every global_route
# call, the start of an incremental route included, and repairs reroute within it.
global_route -start_incremental {*}$end_args
if {![info exists flow_max_transition_ns]} {
  set flow_max_transition_ns 1.0
}
set_max_transition $flow_max_transition_ns [current_design]
puts "grt: slew limit $flow_max_transition_ns ns in the flow"
repair_design -slew_margin 10 -cap_margin 10

# A block routed on with overflow (the top) was first left unrepaired here, because
# with 4,808 overflows neither setup nor hold repair made progress in 10 minutes. With
# 9 overflows it routed clean, and its extracted timing showed nor2_1 and inv_1 cells
# on long nets at 1.6 to 2.6 ns of slew and hold short by 0.6 ns, so it is repaired as
# well: setup on the worst fifth of its violating endpoints, to bound the run time on
# 115,000 cells, and hold even where that costs setup.
set setup_args [expr {[info exists grt_setup_margin] ? [list -setup_margin $grt_setup_margin] : {}}]
if {[info exists grt_congestion_iterations]} {
  # The block's fixes after setup repair (rebuffer chain removal) are left out here:
  # on the top, the incremental route underflowed after the removal (GRT-0229, an edge
  # usage of 65535) and stopped the stage.
  repair_timing -setup {*}$setup_args -repair_tns 20
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
} else {
  repair_setup {*}$setup_args

  # block fixes after each setup repair
  if {[file exists flow/$block/repair.tcl]} {
    source flow/$block/repair.tcl
  }
  repair_hold $hold_margin
}
detailed_placement {*}$detail_place_args
global_route -end_incremental {*}$end_args
estimate_parasitics -global_routing

# Repair antennas last, because each repair round reroutes the nets it touches.
# With overflow left, the repair's incremental route must accept it too (else GRT-0232).
# A block may ask for a wider margin (grt_antenna_margin, percent of the ratio limit),
# so that fewer nets are left for the rounds after detailed routing.
set antenna_margin [expr {[info exists grt_antenna_margin] ? $grt_antenna_margin : 20}]
puts "grt: antenna ratio margin $antenna_margin%"
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin {*}$end_args
estimate_parasitics -global_routing
puts "grt: global route done"

report_stage 5_grt
save_stage 5_grt
