# Spreading the cells at the places that detailed routing could not clear

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/stages/drt_report.tcl
source flow/stages/antenna_procs.tcl
stage_begin route_fix
set ::clock_tree_built 1
load_stage 6_route_eco
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The violations that routing left: route_eco writes its report only when detailed
# routing left some, and clears it first.
set report $build_dir/reports/6_route.drc.rpt
lassign [drt_report_nets $report] violations nets
if {$violations > 0} {
  set report $build_dir/reports/6_route_eco.drc.rpt
  lassign [drt_report_nets $report] violations nets
}
puts "route_fix: routing left $violations violations"

# The boxes of a router report, in database units.
proc drt_report_boxes {report} {
  set boxes {}
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
           -> x0 y0 x1 y1 layer]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
    } elseif {[string match "*bbox*" $line]} {
      close $handle
      error "route_fix: unparsed box line '$line' in $report"
    }
  }
  close $handle
  return $boxes
}

# Where routing on from the routed database stops, the violations are Metal2 shorts at
# the pins of neighbouring cells: on the engine at 58% with its pins over 1,047 um, 20
# at eight places among the weight registers, where every pass ripped up and rerouted
# the same wires (record Engine at 58%). Each round gives the standard cells within
# route_fix_reach_um of a violation one site of padding a side, legalizes, and
# reroutes the nets of the cells that moved, with every other wire kept, so that the
# router meets those pins with room between them.
set reach [expr {round(([info exists route_fix_reach_um] ? $route_fix_reach_um : 1.0) * $dbu)}]
set fix_rounds [expr {[info exists route_fix_rounds] ? $route_fix_rounds : 2}]
set fix_iteration [expr {[info exists route_fix_end_iteration] ? $route_fix_end_iteration : 16}]
set out_report $build_dir/reports/6_route_fix.drc.rpt
file delete -force $out_report
if {$violations == 0} {
  file copy -force $report $out_report
} else {
  remove_fillers
  set padded {}
  for {set round 1} {$round <= $fix_rounds && $violations > 0} {incr round} {
    set boxes [drt_report_boxes $report]
    if {[llength $boxes] != $violations} {
      error "route_fix: $violations violations but [llength $boxes] boxes in $report"
    }
    set near {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || ![$master isCore] || [$inst isFixed]} {
        continue
      }
      set cell [$inst getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$cell xMin] < $x1 + $reach && [$cell xMax] > $x0 - $reach
            && [$cell yMin] < $y1 + $reach && [$cell yMax] > $y0 - $reach} {
          lappend near $inst
          break
        }
      }
    }
    foreach inst $near {
      if {$inst ni $padded} {
        lappend padded $inst
      }
    }
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [$inst getLocation]
    }
    set_placement_padding -instances [lmap inst $padded {get_cells [$inst getName]}] -left 1 -right 1
    detailed_placement
    set moved {}
    foreach inst [$block getInsts] {
      if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] ne [$inst getLocation]} {
        lappend moved $inst
      }
    }
    puts "route_fix: round $round: [llength $near] cells within reach of $violations violations, [llength $padded] padded, [llength $moved] moved"
    if {[llength $moved] == 0} {
      puts "route_fix: no cell moved, so the round ends the stage"
      break
    }
    global_route -start_incremental
    set rerouted [unroute_nets_of $moved]
    global_route -end_incremental
    file delete -force $out_report
    detailed_route -output_drc $out_report -droute_end_iter $fix_iteration
    lassign [drt_report_nets $out_report] violations nets
    set report $out_report
    puts "route_fix: round $round: [llength $rerouted] nets rerouted, $violations violations left"
  }
  if {![file exists $out_report]} {
    file copy -force $report $out_report
  }
  check_antennas -report_file $build_dir/reports/6_route_fix.antenna.rpt
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
}

report_stage 6_route_fix
save_stage 6_route_fix
