# Routing repair of what detailed routing left

source flow/lib/stage.tcl
source flow/lib/report.tcl
stage_begin route_eco
set ::clock_tree_built 1
load_stage 6_route
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Read a router report into its violation count and the nets it names. A line of any
# other kind stops the stage.
proc report_nets {report} {
  set violations 0
  set nets {}
  set handle [open $report r]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    set line [string trim $line]
    switch -glob -- $line {
      "" - "bbox*" - "comment:*" {}
      "violation type:*" {
        incr violations
      }
      "srcs:*" {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
          lappend nets $name
        }
      }
      default {
        error "route_eco: unparsed line '$line' in $report"
      }
    }
  }
  return [list $violations [lsort -unique $nets]]
}

lassign [report_nets $build_dir/reports/6_route.drc.rpt] violations nets
puts "route_eco: detailed routing left $violations violations on [llength $nets] nets"
set end_iteration [expr {[info exists route_end_iteration] ? $route_end_iteration : 64}]

# Take the wires of those nets off and route them again. The router keeps every other
# wire, so the passes work on those nets alone (six violations on the engine took 21
# passes and 24 minutes).
if {$violations > 0} {
  remove_fillers
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_eco: the report names net $name, which the database lacks"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  file delete -force $build_dir/reports/6_route_eco.drc.rpt
  detailed_route -output_drc $build_dir/reports/6_route_eco.drc.rpt -droute_end_iter $end_iteration
  lassign [report_nets $build_dir/reports/6_route_eco.drc.rpt] violations nets
  puts "route_eco: $violations violations left"

  # Leave antenna repair for now. On the engine, the first round after a clean ECO put in
  # 86 diodes, and its reroute rose from 0 to 4,614 violations (513 after three passes),
  # as the rounds in detailed routing had done; the nets over the ratio are reported.
  check_antennas -report_file $build_dir/reports/6_route.antenna.rpt

  # refill the rows
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
}

report_stage 6_route_eco
save_stage 6_route_eco
