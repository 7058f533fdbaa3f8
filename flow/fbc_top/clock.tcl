# Top level clock tree

# Keep leaf clusters at 8 sinks for the Liberty fanout limit, and repeat wires every
# 400 um. The tree builder builds only the register tree and the gated branches below
# the trunk (clock_trunk_nets, set below at the tree stage).
set cts_args {
  -sink_clustering_enable
  -sink_clustering_size 8
  -sink_clustering_max_diameter 50
  -macro_clustering_size 4
  -distance_between_buffers 400
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -root_buf sg13g2_buf_16
  -apply_ndr none
}

# Repair hold with 80 ps to spare, because the engine views that the tree is built on come
# from the engine's global route and can differ from the routed views by tens of ps.
set hold_margin 0.08

# trunk and branch settings
set trunk_buffer sg13g2_buf_16
set trunk_spacing 800.0
set engine_gate_offset 12.0
set branch_tolerance 0.10
set branch_delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_2 0.15}

# The clock gates' test enable, test_mode, is constant in the functional constraints,
# and a constant net is never buffered: sign-off read 10.97 ns of slew at the gates'
# SCE pins of the first routed top. Free it in the flow as scan_en is (flow_free_inputs
# in the top's setup), so that repair buffers it; paths from it stay untimed in the flow,
# and sign-off times the design with the constraints as written.
if {"test_mode" ni $::flow_free_inputs} {
  lappend ::flow_free_inputs test_mode
}
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
puts "$::stage: test_mode left free and untimed in the flow"

# With test_mode free, rst_n also reaches every reset pin through the reset bypass mux
# at the functional period, 0.92 ns late at global route. The functional constraints hold
# test_mode at 0, which deselects that leg, and shift mode times it at 50 ns, so the flow
# drops the leg and repairs functional paths only. The leg is the mux input that rst_n
# reaches through buffers alone.
proc reset_bypass_legs {port} {
  set legs {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_mux2_} $master]} {
        lappend legs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $legs] != 1} {
    error "$::stage: [llength $legs] reset bypass legs found from $port, expected 1"
  }
  return $legs
}
set_false_path -from [get_ports rst_n] -through [reset_bypass_legs rst_n]
puts "$::stage: reset bypass leg from rst_n left untimed in the flow"

# Keep setup repair's buffers at global route: removing them stopped the incremental
# route twice with GRT-0229 (an edge usage of 65535 beside u_engine1 and u_engine3).
# Repair hold there only where setup keeps its slack: on the engine at 58%, hold repair
# allowed to break setup put five sg13g2_dlygate4sd3_1 on a path of u_synthesis that
# setup repair had left at -0.185 ns, and the stage ended at -3.133 ns. Hold that this
# leaves is reported at the stage's end and after extraction.
if {$::stage eq "grt" && [info commands flow_repair_timing] eq ""} {
  rename repair_timing flow_repair_timing
  proc repair_timing {args} {
    if {"-setup" in $args} {
      lappend args -skip_buffer_removal
    }
    if {"-hold" in $args} {
      set args [lsearch -all -inline -not -exact $args -allow_setup_violations]
    }
    flow_repair_timing {*}$args
  }
}

if {$::stage ne "cts"} {
  return
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  return [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
}

proc is_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# Put a buffer on net ahead of the load pins, at a location in um, and return its input.
proc buffer_ahead {net loads location name {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::trunk_buffer
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# Buffer a straight run from one point to another, ending at the loads: buffers every
# trunk_spacing from the far end back to the start, the last one at the start point.
proc buffer_run {net loads from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
    set fraction [expr {double($step) / $steps}]
    set location [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    set input [buffer_ahead $net $loads $location ${name}_$step]
    set loads [list $input]
  }
  return [lindex $loads 0]
}

# What a clock pin belongs to: an engine, a clock gate, a memory or a register.
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] in $::hard_blocks} {
    return engine
  } elseif {[is_gate $inst]} {
    return gate
  } elseif {[$master isBlock]} {
    return memory
  }
  return register
}

# a register or memory clock pin
proc is_sink {iterm} {
  set kind [load_kind $iterm]
  return [expr {$kind eq "memory" || ($kind eq "register" && [[[$iterm getInst] getMaster] isSequential])}]
}

# clock gates by their loads
set top_block [ord::get_db_block]
set clock_net [[$top_block findBTerm clk] getNet]
set engine_gates {}
set leaf_gates {}
set branch_gates {}
foreach inst [$top_block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set kinds [lmap iterm [loads_of [[$inst findITerm GCLK] getNet]] {load_kind $iterm}]
  if {"engine" in $kinds} {
    lappend engine_gates $inst
  } elseif {"gate" in $kinds || "memory" in $kinds} {
    lappend branch_gates $inst
  } else {
    lappend leaf_gates $inst
  }
}
puts "cts: [llength $engine_gates] engine gates, [llength $branch_gates] branch gates, [llength $leaf_gates] leaf gates"

# Move each gate to the centroid of the pins it clocks, leaf gates first, so that its
# branch is short and shallow and its enable path loses little to the branch.
set moved 0.0
foreach inst [concat $leaf_gates $branch_gates] {
  set x 0.0
  set y 0.0
  set loads [loads_of [[$inst findITerm GCLK] getNet]]
  foreach iterm $loads {
    lassign [pin_location $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  lassign [pin_location [$inst findITerm GCLK]] old_x old_y
  set moved [expr {$moved + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}
puts [format "cts: %d gates moved to the centroid of their loads, %.1f um on average" \
  [llength [concat $leaf_gates $branch_gates]] [expr {$moved / max(1, [llength [concat $leaf_gates $branch_gates]])}]]

# Put each engine gate beside its engine's clock pin, on the spine side, with a trunk
# buffer between the gate and the pin: the pin carries 0.26 pF in the routed view.
set engine_pins {}
foreach inst $engine_gates {
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [loads_of $net] {
    if {[load_kind $iterm] eq "engine"} {
      set pin $iterm
    }
  }
  set engine_box [[$pin getInst] getBBox]
  lassign [pin_location $pin] pin_x pin_y
  set side [expr {abs($pin_x - [microns [$engine_box xMax]]) < abs($pin_x - [microns [$engine_box xMin]]) ? 1 : -1}]
  set gate_x [expr {$pin_x + $side * 2 * $engine_gate_offset}]
  $inst setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $pin_y]
  buffer_ahead $net [list $pin] [list [expr {$pin_x + $side * $engine_gate_offset}] $pin_y] clock_engine_[[$pin getInst] getName]
  dict set engine_pins [$inst getName] [list $gate_x $pin_y $side [$inst findITerm CLK]]
}
detailed_placement

# Trunk: from the clock pin up the spine to its centre, one run to each side, and one
# up or down to each engine gate. Its centre lies midway between the engines' inner
# edges, level with the middle of their clock pins.
set port_box [[lindex [[$top_block findBTerm clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [$port_box yMax]]
set sides {}
set ys {}
dict for {name entry} $engine_pins {
  lassign $entry gate_x gate_y side clock_pin
  dict lappend sides $side $name
  lappend ys $gate_y
}
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set side_x {}
dict for {side names} $sides {
  dict set side_x $side [lindex [dict get $engine_pins [lindex $names 0]] 0]
}
set centre_x [expr {([dict get $side_x 1] + [dict get $side_x -1]) / 2}]

# the engine branches, side by side
set side_heads {}
dict for {side names} $sides {
  set heads {}
  foreach name $names {
    lassign [dict get $engine_pins $name] gate_x gate_y side clock_pin
    lappend heads [buffer_run $clock_net [list $clock_pin] [list $gate_x $centre_y] [list $gate_x $gate_y] clock_trunk_[string map {. _} $name]]
  }
  set x [dict get $side_x $side]
  dict set side_heads $side [buffer_run $clock_net $heads [list $centre_x $centre_y] [list $x $centre_y] clock_trunk_side$side]
}

# The register tree hangs on the centre of the trunk with every sink that is not an
# engine gate.
set register_loads {}
foreach iterm [loads_of $clock_net] {
  if {$iterm ni [dict values $side_heads]} {
    lappend register_loads $iterm
  }
}
set register_root [buffer_ahead $clock_net $register_loads [list $centre_x [expr {$centre_y - 10.0}]] clock_register_root]

# the run from the clock pin north, then across to the centre
set corner_input [buffer_run $clock_net [concat [dict values $side_heads] [list $register_root]] \
  [list $port_x $centre_y] [list $centre_x $centre_y] clock_trunk_across]
buffer_run $clock_net [list $corner_input] [list $port_x [expr {$port_y + 10.0}]] [list $port_x $centre_y] clock_trunk_spine
detailed_placement

# The tree builder works on the register tree and on every gated net but the engines'.
set clock_trunk_nets [list [[[$register_root getInst] findITerm X] getNet]]
foreach inst [concat $branch_gates $leaf_gates] {
  lappend clock_trunk_nets [[$inst findITerm GCLK] getNet]
}
lappend cts_args -clk_nets [lmap net $clock_trunk_nets {$net getName}]
puts "cts: trunk built, the tree builder works on [llength $clock_trunk_nets] nets"

# late rising arrival at the slow corner, in ns
proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    sta::worst_slack_cmd max
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  }
  if {$path eq "NULL"} {
    error "cts: no clock arrives at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}

# The sinks under a clock pin: register and memory clock pins, through buffers and gates.
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        lappend nets [[output_iterm $inst] getNet]
      } elseif {[is_sink $iterm]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Delay one clock pin by about delay ns with a chain of delay cells beside it.
proc delay_pin {iterm delay name} {
  set location [pin_location $iterm]
  set cells 0
  set added 0.0
  foreach {master cell_delay} $::branch_delay_cells {
    while {$delay > 0.6 * $cell_delay} {
      set iterm [buffer_ahead [$iterm getNet] [list $iterm] $location ${name}_$cells $master]
      set delay [expr {$delay - $cell_delay}]
      set added [expr {$added + $cell_delay}]
      incr cells
    }
  }
  return [list $cells $added]
}

# engine insertion from the view the session reads
proc engine_view_insertion {} {
  set handle [open [kit_block_view [lindex $::hard_blocks 0] lib slow]]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "cts: no max_clock_tree_path arc in the engine's slow view"
  }
  return $value
}

proc retime {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

# Route globally with the global-route stage's layers and capacity, and time the
# balancing on that route. On placement estimates the trunk came 0.56 ns later than on
# routed wires, and 2,533 registers left the 0.25 ns window at global route.
proc route_for_balance {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
  foreach {layer adjustment} $::grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations $::grt_congestion_iterations
}

# The pad that a clock node can take: its sinks' lead on the target, the mean for the
# sinks it drives itself and the least over the nodes below it, so that the common part
# of a pad sits as near the root as it can.
proc node_pad {inst target} {
  set net [[expr {[is_gate $inst] ? [$inst findITerm GCLK] : [output_iterm $inst]}] getNet]
  set pads {}
  set sum 0.0
  set sinks 0
  if {$net ne "NULL"} {
    foreach iterm [loads_of $net] {
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[is_gate $load] || [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set pad [node_pad $load $target]
        if {$pad ne ""} {
          lappend pads $pad
        }
      } elseif {[is_sink $iterm]} {
        set sum [expr {$sum + $target - [clock_arrival $iterm]}]
        incr sinks
      }
    }
  }
  if {$sinks > 0} {
    lappend pads [expr {$sum / $sinks}]
    dict set ::clock_sink_pads [$inst getName] [expr {$sum / $sinks}]
  }
  if {[llength $pads] == 0} {
    return ""
  }
  set pad [tcl::mathfunc::min {*}$pads]
  dict set ::clock_node_pads [$inst getName] $pad
  return $pad
}

# Delay each node's clock input by its pad less the pads above it.
proc place_pads {inst above} {
  if {![dict exists $::clock_node_pads [$inst getName]]} {
    return
  }
  set pad [dict get $::clock_node_pads [$inst getName]]
  set input [expr {[is_gate $inst] ? [$inst findITerm CLK] : [input_iterm $inst]}]
  set net [[expr {[is_gate $inst] ? [$inst findITerm GCLK] : [output_iterm $inst]}] getNet]
  if {$pad - $above > $::branch_tolerance} {
    set added [delay_pin $input [expr {$pad - $above}] clock_pad_$::branch_delay_index]
    incr ::branch_delay_index
    incr ::branch_delay_cells_added [lindex $added 0]
    set above [expr {$above + [lindex $added 1]}]
  }
  # Sinks that share a net with other clock nodes, such as memories in a cluster of
  # gates, take the rest of their pad at their own pins.
  set rest [expr {[dict exists $::clock_sink_pads [$inst getName]] ? [dict get $::clock_sink_pads [$inst getName]] - $above : 0.0}]
  foreach iterm [loads_of $net] {
    set load [$iterm getInst]
    if {[dict exists $::clock_node_pads [$load getName]]} {
      place_pads $load $above
    } elseif {$rest > $::branch_tolerance && [is_sink $iterm]} {
      set added [delay_pin $iterm $rest clock_pad_$::branch_delay_index]
      incr ::branch_delay_index
      incr ::branch_delay_cells_added [lindex $added 0]
    }
  }
}

# Split the loads of a clock net into groups of at most limit pins by halving along the
# longer side of their spread, and return the groups.
proc clock_load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [pin_location $iterm] 0}]
  set ys [lmap iterm $loads {lindex [pin_location $iterm] 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap iterm $loads {list [lindex [pin_location $iterm] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set second [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  return [concat [clock_load_groups $first $limit] [clock_load_groups $second $limit]]
}

# Keep every net of the tree below a node within the Liberty's fanout limit. Where a
# gated branch's registers lie within one buffer distance of its root, the tree builder
# hangs all its leaf buffers on the root: the routed top had ten buf_16 roots of gated
# branches at 32 loads against the limit of 8 (record "Top routed around the engine at
# 58%", section "Sign-off timing"). Each group of at most limit loads gets a buffer at
# its centroid, and a net left with more groups than the limit is split again. This
# runs ahead of the balancing, which then delays the other branches to match.
proc split_fanout_below {net limit} {
  set nets [list $net]
  set added 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    set loads [loads_of $net]
    if {[llength $loads] > $limit} {
      foreach group [clock_load_groups $loads $limit] {
        set x 0.0
        set y 0.0
        foreach iterm $group {
          lassign [pin_location $iterm] pin_x pin_y
          set x [expr {$x + $pin_x / [llength $group]}]
          set y [expr {$y + $pin_y / [llength $group]}]
        }
        buffer_ahead $net $group [list $x $y] clock_split_$::clock_split_index $::clock_split_buffer
        incr ::clock_split_index
        incr added
      }
      # the net now drives the new buffers: look at it again
      lappend nets $net
      continue
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return $added
}
set clock_split_index 0
set clock_split_buffer sg13g2_buf_8
set clock_fanout_limit 8

# Bring every sink of the register tree, gated branches included, to the engines'
# register arrival: the engine pins' mean arrival plus the view's clock tree path.
# Two more passes take up what the first leaves. The timing is on a global route.
proc balance_clock_branches {} {
  global register_root

  # The tree builder clones a gate of many registers, but with a list of nets it leaves
  # the clone's clock pin open. A clone shares its original's enable, so it takes the
  # clock net of the gate on the same enable net.
  foreach inst [$::top_block getInsts] {
    if {![is_gate $inst] || [[$inst findITerm CLK] getNet] ne "NULL"} {
      continue
    }
    foreach iterm [[[$inst findITerm GATE] getNet] getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [is_gate $other] && [[$other findITerm CLK] getNet] ne "NULL"} {
        [$inst findITerm CLK] connect [[$other findITerm CLK] getNet]
        puts "cts: clock of the cloned gate [$inst getName] taken from [$other getName]"
        break
      }
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      error "cts: the clock gate [$inst getName] has no clock"
    }
  }

  # Move each gate to the roots of the trees it drives. Left at the centroid of its
  # registers, a gate of 70 registers drove 0.16 pF to a root the tree builder put
  # elsewhere, at 1.03 ns of slew, and its branch came 1.5 ns late on routed wires.
  set moved 0.0
  set gates 0
  foreach inst [$::top_block getInsts] {
    if {![is_gate $inst] || $inst in $::engine_gates} {
      continue
    }
    set loads [loads_of [[$inst findITerm GCLK] getNet]]
    set x 0.0
    set y 0.0
    foreach iterm $loads {
      lassign [pin_location $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $loads]}]
      set y [expr {$y + $pin_y / [llength $loads]}]
    }
    lassign [pin_location [$inst findITerm GCLK]] old_x old_y
    set moved [expr {$moved + abs($x - $old_x) + abs($y - $old_y)}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr gates
  }
  puts [format "cts: %d gates moved to the roots of their trees, %.1f um on average" $gates [expr {$moved / max(1, $gates)}]]
  set split [split_fanout_below [[output_iterm [$register_root getInst]] getNet] $::clock_fanout_limit]
  puts "cts: $split buffers keep the tree's nets within $::clock_fanout_limit loads"
  detailed_placement
  route_for_balance
  retime

  # target from the engine pins and the view
  set pins {}
  foreach inst [$::top_block getInsts] {
    if {[[$inst getMaster] getName] in $::hard_blocks} {
      lappend pins [$inst findITerm clk]
    }
  }
  set insertion [engine_view_insertion]
  set pin_arrival [mean_arrival $pins]
  set target [expr {$pin_arrival + $insertion}]
  set root [$register_root getInst]
  set register_net [[output_iterm $root] getNet]
  set arrivals [lmap sink [sinks_below $register_net] {clock_arrival $sink}]
  puts [format "cts: engine pins at %.3f ns, view insertion %.3f ns, register target %.3f ns" $pin_arrival $insertion $target]
  puts [format "cts: tree as built, registers and memories at %.3f to %.3f ns, mean %.3f ns" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

  # delay the early nodes, three times
  set ::branch_delay_index 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ::clock_node_pads [dict create]
    set ::clock_sink_pads [dict create]
    set ::branch_delay_cells_added 0

    # Route each pass's delay cells before the next timing.
    global_route -start_incremental -allow_congestion
    node_pad $root $target
    place_pads $root 0.0
    detailed_placement
    global_route -end_incremental -allow_congestion
    retime
    set arrivals [lmap sink [sinks_below $register_net] {clock_arrival $sink}]
    set within [llength [lmap arrival $arrivals {expr {abs($arrival - $target) <= 0.25 ? 1 : [continue]}}]]
    puts [format "cts: pass %d, %d delay cells, registers and memories at %.3f to %.3f ns, mean %.3f ns, target %.3f ns, %d of %d within 0.25 ns" \
      $pass $::branch_delay_cells_added [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $target $within [llength $arrivals]]
  }

  # list the earliest and latest sinks
  set sinks [lsort -real -index 1 [lmap sink [sinks_below $register_net] {list [[$sink getInst] getName] [clock_arrival $sink]}]]
  puts "cts: earliest sinks [lrange $sinks 0 4]"
  puts "cts: latest sinks [lrange $sinks end-4 end]"

  # Join the new cells to the supplies, and return to placement estimates for the
  # stage's repairs. On the global route's parasitics the tree builder's clock net repair
  # stopped with EST-0104, and so it did when the stage's own global_connect, after the
  # tree's fanout split, came after the return and joined these cells.
  global_connect
  estimate_parasitics -placement
}

# The stage script is shared with the engine, so the balancing follows the tree
# builder by a trace on the command: it must come ahead of the stage's timing repair.
proc balance_after_tree {args} {
  balance_clock_branches
}
trace add execution clock_tree_synthesis leave balance_after_tree
