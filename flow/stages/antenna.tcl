# Antenna repair on the routed database, without moving a placed cell

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/stages/drt_report.tcl
source flow/stages/antenna_procs.tcl
stage_begin antenna
set ::clock_tree_built 1
load_stage 6_eco
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set end_iteration [expr {[info exists route_end_iteration] ? $route_end_iteration : 64}]
set rounds [expr {[info exists antenna_rounds] ? $antenna_rounds : 3}]

# The violations that routing left: the eco stage writes its report only when it
# reroutes, route_eco only when detailed routing left some, and each clears it first.
if {[file exists $build_dir/reports/6_eco.drc.rpt]} {
  lassign [drt_report_nets $build_dir/reports/6_eco.drc.rpt] violations nets
} else {
  lassign [drt_report_nets $build_dir/reports/6_route.drc.rpt] violations nets
  if {$violations > 0} {
    lassign [drt_report_nets $build_dir/reports/6_route_eco.drc.rpt] violations nets
  }
}
puts "antenna: routing left $violations violations"

# Each round locks every placed cell, so that the diodes go into free sites beside the
# gates and no cell moves under its wires, takes the wires of the nets that gained a
# diode off, and routes them again with every other wire kept. The repair inside
# detailed routing (route stage) moved neighbouring cells instead, and its reroute rose
# from 0 to 4,614 violations on the engine. Rounds stop once routing leaves a violation.
# A net that diodes beside its gate do not mend is split by a buffer halfway (see
# split_antenna_net): on the engine, a 280 um Metal2 scan hop stayed at a ratio of 252
# after three rounds, with its diodes joined to it only through Metal3.

# Lock the placed cells and note every instance, before an edit.
proc lock_cells {} {
  set ::locked {}
  set ::places [dict create]
  foreach inst [$::block getInsts] {
    dict set ::places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
  global_route -start_incremental
}

# Release the locked cells, and reroute the nets of new or moved instances.
proc reroute_edits {what} {
  set nets {}
  set moved 0
  set added 0
  set changed {}
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne [dict get $::places [$inst getName]]} {
      incr moved
      lappend changed $inst
    }
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $::places [$inst getName]]} {
      incr added
      lappend changed $inst
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  set nets [lsort -unique $nets]
  puts "antenna: $what put in $added cells, moved $moved placed cells, rerouting [llength $nets] nets"
  foreach name $nets {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  file delete -force $::build_dir/reports/6_antenna.drc.rpt
  detailed_route -output_drc $::build_dir/reports/6_antenna.drc.rpt -droute_end_iter $::end_iteration
  lassign [drt_report_nets $::build_dir/reports/6_antenna.drc.rpt] violations nets
  return $violations
}

set over [check_antennas]
puts "antenna: $over nets over the ratio"
set filled 0
for {set round 1} {$round <= $rounds && $over > 0 && $violations == 0} {incr round} {
  if {!$filled} {
    remove_fillers
    set filled 1
  }
  lock_cells
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 \
    {*}[expr {[info exists grt_congestion_iterations] ? "-allow_congestion" : ""}]
  set violations [reroute_edits "round $round"]
  set over [check_antennas]
  puts "antenna: round $round left $violations routing violations and $over nets over the ratio"
}
if {$over > 0 && $violations == 0} {
  if {!$filled} {
    remove_fillers
    set filled 1
  }
  check_antennas -report_file $build_dir/reports/6_antenna.rounds.rpt
  lock_cells
  set index 0
  foreach pair [antenna_violations $build_dir/reports/6_antenna.rounds.rpt] {
    split_antenna_net {*}$pair [incr index]
  }
  detailed_placement
  set violations [reroute_edits "splitting $index nets"]
  set over [check_antennas]
  puts "antenna: the splits left $violations routing violations and $over nets over the ratio"
}
check_antennas -report_file $build_dir/reports/6_antenna.antenna.rpt

# refill the rows that the rounds emptied
if {$filled} {
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
}

report_stage 6_antenna
save_stage 6_antenna
