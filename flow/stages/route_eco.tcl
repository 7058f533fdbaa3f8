# Engineering change on the routed block: hold repair on extracted parasitics, then a
# reroute of only the nets that the repair touched and the nets of the violations that
# detailed routing left, then antenna repair. Every other wire stays as routed.

source flow/lib/stage.tcl
source flow/lib/report.tcl
stage_begin route_eco
set ::clock_tree_built 1
load_stage 6_route
source flow/$block/clock.tcl
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block_db [ord::get_db_block]

# Nets named by the router's violation report, one "srcs:" line each violation. A line
# that the parser does not know stops the stage.
proc violation_nets {report} {
  set nets {}
  set violations 0
  set handle [open $report r]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[string match "violation type:*" $line]} {
      incr violations
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange $line 1 end] {
        if {[string match net:* $source]} {
          dict set nets [string range $source 4 end] 1
        } elseif {![string match obs:* $source] && ![string match inst:* $source] && ![string match PIN/* $source] && $source ne "blockage"} {
          close $handle
          error "route_eco: unknown violation source '$source' in $report"
        }
      }
    } elseif {![string match "comment:*" $line] && ![string match "bbox*" $line]} {
      close $handle
      error "route_eco: unparsed line '$line' in $report"
    }
  }
  close $handle
  puts "route_eco: $violations violations on [dict size $nets] nets in $report"
  return [dict keys $nets]
}

# Where each instance stands and what it is, to find what the repair changed.
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc reroute_nets {names reason} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "route_eco: $count nets unrouted ($reason)"
}

# extracted parasitics of the routed block
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
report_wns -digits 3
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental
set before [instance_states]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set after [instance_states]

set touched {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block_db findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "route_eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets touched by hold repair"
reroute_nets [dict keys $touched] "hold repair"
reroute_nets [violation_nets $build_dir/reports/6_route.drc.rpt] "routing violations"

# Reroute the port nets too. The router reads its own wire end at a port, a path with an
# extended point, back as a diagonal segment and stops (DRT-1010).
set port_nets [lmap bterm [$block_db getBTerms] {[$bterm getNet] getName}]
reroute_nets $port_nets "port nets"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/6_eco.drc.rpt

# Antenna repair on the routed nets: each round adds diodes and reroutes their nets.
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas]} {
    break
  }
  puts "route_eco: antenna repair round $round"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $build_dir/reports/6_eco.drc.rpt
}
check_antennas -report_file $build_dir/reports/6_eco.antenna.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
report_stage 6_eco
save_stage 6_eco
