# Timing, clock and layout ECO on the routed database after antenna repair, which had
# cost up to 0.13 ns of setup when it came after the ECO; antenna rounds here mend what
# the reroute of the touched nets breaks

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/stages/drt_report.tcl
source flow/stages/corner_spef.tcl
source flow/stages/antenna_procs.tcl
source flow/stages/port_skew.tcl
stage_begin eco
# the block's reroute settings, read before $block names the database block
if {[file exists flow/$::block/reroute_settings.tcl]} {
  source flow/$::block/reroute_settings.tcl
}
# Settings of this stage alone, kept out of the block's setup so that a change to them
# reruns only this stage.
if {[file exists flow/$::block/eco_settings.tcl]} {
  source flow/$::block/eco_settings.tcl
}
set ::clock_tree_built 1
load_stage 6_antenna
# the router's report of this stage, written only when it reroutes
file delete -force $build_dir/reports/6_eco.drc.rpt
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
# Passes of each reroute: reroute_end_iteration where the block's reroute settings give
# it, else the route stage's bound.
set end_iteration [expr {[info exists route_end_iteration] ? $route_end_iteration : 64}]
if {[info exists reroute_end_iteration]} {
  set end_iteration $reroute_end_iteration
}
set antenna_rounds [expr {[info exists antenna_rounds] ? $antenna_rounds : 3}]
# Setup margin of the upsizing. When the antenna stage came after this one, a wider
# margin did not buy its cost back: on the engine, 0.03 ns left +0.041 ns after this
# stage and -0.017 ns after the antenna stage, 0.08 ns left +0.082 and -0.050 ns.
set margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0.03}]

# Time the routed wires as sign-off does: extracted, with the capacitance of the slow
# corner at its maximum and of the fast one at its minimum (see read_corner_spef), and
# the constraints read again after the extraction, because the port delays count from
# the registers' mean clock arrival, which the constraints measure when they are read.
# With nominal capacitance and the constraints read first, the engine's extracted
# setup read +0.085 ns where sign-off read -0.144 ns.
extract_in_child $build_dir/6_antenna.odb $build_dir/6_eco_in.spef
read_corner_spef $build_dir/6_eco_in.spef {slow fast} 0
read_constraints $sdc_func
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

remove_fillers

# Take out the chains of rebuffer cells that a setup repair left, where the setup sets
# eco_remove_rebuffer_chains. The top's global route stage keeps them, because its
# incremental route underflowed after a removal there (GRT-0229), and on the top around
# the engine of 1,343.04 um one chain of 30 sg13g2_buf_1 held 20 endpoints 1.47 ns late.
# The removal comes ahead of the incremental route, and the nets of the cells at each
# chain's ends are rerouted with the first round's edits.
set chain_ends {}
if {[info exists eco_remove_rebuffer_chains] && $eco_remove_rebuffer_chains} {
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    set feeds_chain [expr {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]}]
    set input_net [[$inst findITerm A] getNet]
    set fed_by_chain 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]] && [llength [$input_net getITerms]] == 2} {
        set fed_by_chain 1
      }
    }
    if {$feeds_chain || $fed_by_chain} {
      lappend chained $inst
    }
  }
  set chained_names [lmap inst $chained {$inst getName}]
  foreach inst $chained {
    foreach name {A X} {
      foreach iterm [[[$inst findITerm $name] getNet] getITerms] {
        set other [[$iterm getInst] getName]
        if {$other ni $chained_names && $other ni $chain_ends} {
          lappend chain_ends $other
        }
      }
    }
  }
  puts "eco: [llength $chained] rebuffer cells in chains removed, [llength $chain_ends] cells at their ends"
  if {[llength $chained] > 0} {
    remove_buffers {*}[get_cells $chained_names]
    report_worst_slack -max -digits 3
  }
}

# Note each cell's master and place, and open the incremental global route, so that the
# cells that a round of edits touches are found and their nets rerouted.
proc start_edits {} {
  set ::before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
}
start_edits

# The next drive strength of a kit cell, or "" where the kit has none.
proc next_size {name} {
  if {![regexp {^(sg13g2_.*_)([0-9]+)$} $name match stem size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [[ord::get_db] findMaster $stem$bigger] ne "NULL"} {
      return $stem$bigger
    }
  }
  return ""
}

# Clock edits on the extracted wires, ahead of the setup passes, which then see them.
#
# Port skew: sign-off wants each port register's clock arrival within 0.3 ns of their
# mean at the slow corner, and nearly every engine register is a port register. The
# tree builder balances gated branches coarsely: on the engine of density 0.53 the
# 397 registers behind one clock gate arrived at 2.544 to 2.883 ns against a mean of
# 2.922 ns (sign-off: 0.378 ns). A gate whose earliest register lies more than
# eco_port_skew_ns (0.25 unless the setup says) before the mean gets a buffer in front
# of its clock pin, as long as its latest register stays that far after it; a pass
# adds one buffer a gate, up to three. Arrivals here carry the late derate, which makes
# the test about 5% stricter than sign-off's.
set skew_target [expr {[info exists eco_port_skew_ns] ? $eco_port_skew_ns : 0.25}]
# Clock slew: sign-off wants 150 ps at the typical corner at each register's clock pin.
# The slow corner, the one loaded here, gave 1.38 to 1.70 times the typical slew on the
# engine's clock pins over 100 ps, so where the setup sets eco_clock_slew_ns (0.19 served)
# a driver of a pin over it at the slow corner is upsized. It is off by default: on the
# engine, six leaf buffers grown from buf_8 to buf_16 moved their neighbours in
# legalization, and the reroute began at 6,604 violations and stopped at 13 after 64
# passes, where the same stage without them began at 896 and reached 0 in 7 passes.
set slew_target [expr {[info exists eco_clock_slew_ns] ? $eco_clock_slew_ns : 0}]

proc clock_pin_arrival {inst_name} {
  set vertex [lindex [[get_pins $inst_name/CLK] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "eco: no clock arrives at $inst_name/CLK"
  }
  return [expr {[$path arrival] * 1e9}]
}

# The flip-flops reached from a clock gate's output through buffers.
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$inst getMaster] isSequential] && [$inst findITerm Q] ne "NULL"} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

set flops {}
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  } elseif {[$inst findITerm Q] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    lappend flops [$inst getName]
  }
}
# Clock gate drive: the kit's one clock gate with a test enable is sg13g2_slgcp_1, and
# where the tree builder leaves it driving a long wire to its subtree, its output slew
# and delay grow with the wire: on top_v11, u_gate_rx_analysis drove 0.205 pF at 1.29 ns
# of slew and 1.215 ns of delay at the slow corner, and the buffer it fed took 0.521 ns
# more, so the receive filterbank's registers arrived 0.4 to 0.7 ns after the mean (the
# launch of the worst setup paths, and two scan-chain ends 0.603 ns from the port
# registers' mean in sign-off). Where the setup sets eco_gate_drive_slew_ns, a gate whose
# output slew at the slow corner is over it gets a sg13g2_buf_16 beside it that drives
# the gate's whole output net; the port skew pass below then delays the gates whose
# registers now come early.
set gate_drive_slew [expr {[info exists eco_gate_drive_slew_ns] ? $eco_gate_drive_slew_ns : 0}]
if {$gate_drive_slew > 0} {
  sta::worst_slack_cmd max
  set driven 0
  foreach gate $gates {
    set slew [get_property [get_pins [$gate getName]/GCLK] slew_max]
    if {$slew <= $gate_drive_slew} {
      continue
    }
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set box [[$gate findITerm GCLK] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name eco_gate_drive_[incr driven] -net_name eco_gate_drive_net_$driven
    puts [format "eco: gate %s: output slew %.3f ns, %d loads now driven by a buffer beside it" [$gate getName] $slew [llength $loads]]
  }
  puts "eco: gate drive: $driven of [llength $gates] clock gates over $gate_drive_slew ns of output slew buffered"
}

set delay_index 0
# One call makes up to three passes; the first round calls it here, on the antenna
# stage's wires, and each later round again on its own extraction, since the gate drive
# buffers and the reroute move the gated branches' arrivals (the new nets carry no
# parasitics until they are extracted).
proc port_skew_passes {} {
  global flops gates skew_target block delay_index
  for {set pass 1} {$pass <= 3} {incr pass} {
    # the arrival query below does not bring the search up to date after an edit
    sta::worst_slack_cmd max
    set sum 0.0
    foreach name $flops {
      set clock_arrival($name) [clock_pin_arrival $name]
      set sum [expr {$sum + $clock_arrival($name)}]
    }
    set mean [expr {$sum / [llength $flops]}]
    set delayed 0
    foreach gate $gates {
      set registers [gated_registers $gate]
      if {[llength $registers] == 0} {
        continue
      }
      set early 1e9
      set late -1e9
      foreach name $registers {
        set early [expr {min($early, $clock_arrival($name))}]
        set late [expr {max($late, $clock_arrival($name))}]
      }
      if {$early >= $mean - $skew_target} {
        continue
      }
      if {$late > $mean + $skew_target - 0.05} {
        puts [format "eco: gate %s: registers at %.3f to %.3f ns, mean %.3f: no room to delay" \
          [$gate getName] $early $late $mean]
        continue
      }
      lassign [$gate getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_clock_delay_[incr delay_index] -net_name eco_clock_delay_net_$delay_index
      puts [format "eco: gate %s: %d registers at %.3f to %.3f ns, mean %.3f: clock delayed by a buffer" \
        [$gate getName] [llength $registers] $early $late $mean]
      incr delayed
    }
    puts "eco: port skew pass $pass: mean arrival [format %.3f $mean] ns, $delayed gates delayed"
    if {$delayed == 0} {
      break
    }
  }
}
port_skew_passes
# Port registers against their own mean, where the setup sets eco_port_register_skew_ns
# (see flow/stages/port_skew.tcl), with the ports in eco_port_skew_skipped left out.
if {[info exists eco_port_register_skew_ns]} {
  set port_register_names [dict keys [port_registers $eco_port_skew_skipped]]
  port_register_passes $port_register_names $eco_port_register_skew_ns
}
set ::eco_clock_split_index 0
set split_span [expr {[info exists eco_clock_split_span_um] ? $eco_clock_split_span_um : 100.0}]

# center of a register in database units
proc register_center {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Split a list of registers at the widest gap along the longer side of their spread,
# until each group lies within span um.
proc clock_split_groups {names span} {
  set xs {}
  set ys {}
  foreach name $names {
    lassign [register_center $name] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {[llength $names] < 2 || max($width, $height) <= $span} {
    return [list $names]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set order [lsort -real -index $axis [lmap name $names x $xs y $ys {list $name $x $y}]]
  set cut 1
  set widest -1.0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set gap [expr {[lindex $order $index $axis] - [lindex $order [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set first [lmap entry [lrange $order 0 [expr {$cut - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $order $cut end] {lindex $entry 0}]
  return [concat [clock_split_groups $first $span] [clock_split_groups $second $span]]
}

for {set pass 1} {$slew_target > 0 && $pass <= 2} {incr pass} {
  sta::worst_slack_cmd max
  set drivers {}
  set split [dict create]
  set over 0
  set worst_slew 0
  foreach name $flops {
    set pin [get_pins $name/CLK]
    # in the session's time unit, ns
    set slew [get_property $pin slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $slew_target} {
      incr over
      set clock_iterm [[$block findInst $name] findITerm CLK]
      set clock_net [$clock_iterm getNet]
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          if {[next_size [[$driver getMaster] getName]] ne ""} {
            if {[$driver getName] ni $drivers} {
              lappend drivers [$driver getName]
            }
          } else {
            dict lappend split [$clock_net getName] $name
          }
        }
      }
    }
  }
  foreach name $drivers {
    set driver [$block findInst $name]
    replace_cell [get_cells $name] [next_size [[$driver getMaster] getName]]
  }
  # A driver at the largest size drives its far registers over a long resistive wire
  # (on the top at 58% a buf_16 of the tree's last level drove five registers spread
  # over 337 um, 292.79 ps at the typical corner): the registers over the target get a
  # buf_8 of their own at their centroid, once a net. Their clock then arrives one
  # buffer later, which the port-skew limit and the setup and hold passes below see.
  # Registers of one net that lie far apart are split into groups within the span
  # first: on run top_v9 one buf_8 at the centroid of five clear-counter registers in
  # two banks drove 0.402 pF once routed, at 351.83 ps at the typical corner.
  set splits 0
  set dbu [$block getDbUnitsPerMicron]
  foreach net_name [dict keys $split] {
    foreach names [clock_split_groups [lsort -unique [dict get $split $net_name]] $split_span] {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach name $names {
        lappend pins [get_pins $name/CLK]
        lassign [register_center $name] center_x center_y
        set sum_x [expr {$sum_x + $center_x}]
        set sum_y [expr {$sum_y + $center_y}]
      }
      set x [expr {$sum_x / [llength $names] / $dbu}]
      set y [expr {$sum_y / [llength $names] / $dbu}]
      incr ::eco_clock_split_index
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name eco_clock_split_$::eco_clock_split_index \
        -net_name eco_clock_split_net_$::eco_clock_split_index
      incr splits
    }
  }
  puts "eco: clock slew pass $pass: $over clock pins over $slew_target ns (worst [format %.3f $worst_slew] ns), [llength $drivers] drivers upsized, $splits nets split"
  if {[llength $drivers] == 0 && $splits == 0} {
    break
  }
}
# Capacitance: each output over its Liberty limit on the extracted wires takes the next
# drive strength, whose limit is higher. Placement and global route repair against the
# limits on estimated wires with 10% to spare, and the routed top at 58% still had eight
# sg13g2_buf_1 port buffers over 300 fF at the slow corner (worst 340 fF, run top58_v7).
# Only sizes change, as in the setup passes below.
proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed capacitance report line: $line"
    }
  }
  return [lsort -unique $pins]
}
for {set pass 1} {$pass <= 2} {incr pass} {
  sta::worst_slack_cmd max
  set pins [capacitance_violators]
  set sized {}
  foreach pin $pins {
    # The report prints names as written, the database keeps brackets escaped.
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin over its capacitance limit"
    }
    set bigger [next_size [[$inst getMaster] getName]]
    if {$bigger ne "" && [$inst getName] ni $sized} {
      lappend sized [$inst getName]
      replace_cell [get_cells [$inst getName]] $bigger
    }
  }
  puts "eco: capacitance pass $pass: [llength $pins] outputs over their limit, [llength $sized] drivers upsized"
  if {[llength $sized] == 0} {
    break
  }
}
# Fanout: the kit's Liberty allows 8 loads an output, and sign-off holds every net to
# it. On engine_v4's global route, ten repair buffers of the placement stage (place25289
# and nine more, sg13g2_buf_2) drove 9 to 14 loads. The loads farthest from such a
# driver move to sg13g2_buf_4 cells at their centre, 8 at most a buffer, so that the
# driver keeps 8 loads with the new buffers.
proc fanout_violators {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[0-9]+\s+[0-9]+\s+(-?[0-9]+\s+)?\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed fanout report line: $line"
    }
  }
  return [lsort -unique $pins]
}
set fanout_index 0
for {set pass 1} {$pass <= 2} {incr pass} {
  sta::worst_slack_cmd max
  set pins [fanout_violators]
  set split 0
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin over its fanout limit"
    }
    set output [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set net [$output getNet]
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: clock net [$net getName] over its fanout limit; the tree stage splits those"
    }
    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output || ![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set fanout [expr {[llength $loads] + [llength [$net getBTerms]]}]
    # the driver keeps 8 loads less one for each new buffer
    set buffers 1
    while {$fanout - (8 - $buffers) > 8 * $buffers} {
      incr buffers
    }
    set moving [expr {$fanout - (8 - $buffers)}]
    if {$moving <= 0 || $moving > [llength $loads]} {
      error "eco: [$net getName] has $fanout loads, [llength $loads] of them cells, which the split cannot bring to 8"
    }
    set far [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {$moving - 1}]]
    for {set first 0} {$first < [llength $far]} {incr first 8} {
      set group [lrange $far $first [expr {$first + 7}]]
      set load_pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load iterm distance x y
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins \
        -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]] \
        -buffer_name eco_fanout_[incr fanout_index] -net_name eco_fanout_net_$fanout_index
      incr split
    }
  }
  puts "eco: fanout pass $pass: [llength $pins] outputs over their limit, $split buffers put in"
  if {$split == 0} {
    break
  }
}
# the port delays count from the mean clock arrival, which the edits moved
if {$delay_index > 0} {
  read_constraints $sdc_func
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Upsize, on each path under the margin, the combinational cell with the largest delay
# that can grow, with the timing updated on the extracted wires after each pass. Only
# sizes change, so that every new net is one the router already knows; repair_timing
# stopped here with RSZ-0074 (a net's global route not found) and, without the
# incremental router, in the router's callback.
# A block that misses by more than eco_max_miss_ns (0.3 ns unless its setup says) needs
# a change to its logic, tree or floorplan rather than sizes, so on such paths the stage
# upsizes only cells whose output slew on the extracted wires is over the flow's limit,
# which placement and global route repaired on estimates: the routed top on the engine
# at 58% missed by 0.619 ns behind an inv_1 and a nor2_1 at 1.19 and 1.24 ns of slew.
set max_miss [expr {[info exists eco_max_miss_ns] ? $eco_max_miss_ns : 0.3}]
set slew_limit [expr {[info exists flow_max_transition_ns] ? $flow_max_transition_ns : 1.0}]
# Passes that upsize by delay, counted from the pass that turns to them: on the top
# rebuilt on the engine with its pins over 1,047 um, three of the four passes went to
# slew and one pass by delay left -0.996 ns (-0.486 ns after the finish stage's
# extraction), so the delay passes no longer share the slew passes' count.
set delay_passes [expr {[info exists eco_delay_passes] ? $eco_delay_passes : 4}]
# A cell over the slew limit that has no larger size drives its long wire through a
# buffer put beside its output: on a scratch top routed at 58% from commit 07b5be4, an
# sg13g2_nand2_2 drove 0.285 pF at 1.47 ns of slew into the enable of an engine's root
# clock gate, and the stage left -0.924 ns, since no nand2 is larger.
# Each such output is buffered once: the stage times on the extraction read at its
# start, on which the driver still carries its whole wire, so the new buffer shows only
# its own delay until the finish stage extracts the rerouted nets.
set drive_buffer sg13g2_buf_8
# By delay, such an output is buffered only over this slew, since a buffer adds about
# 0.15 ns at the slow corner where the driver's own load is light.
set buffer_slew [expr {[info exists eco_buffer_slew_ns] ? $eco_buffer_slew_ns : 0.4}]
set drive_index 0
set drive_done {}
# Delay the data or scan input of each flop, or the input of a memory, whose path misses
# hold, with a delay cell beside the pin, which delays the paths into that pin alone. On
# the top, three passes over flops left two write-data pins of u_rx_analysis's delay
# memory at -0.017 and -0.004 ns. The flow repairs hold last at global route, and on the
# routed top's extracted wires scan paths missed by up to 0.097 ns at the fast corner
# (ref_bin_data[12] into a history writer flop clocked 0.43 ns later), and 82 functional
# paths by up to 0.100 ns into the same flops once those were delayed (the tree there is
# balanced at the slow corner only). A pin gets the cell only where its setup slack at
# the slow corner keeps eco_hold_setup_margin_ns (0.05 ns unless the setup says) beyond
# the cell's delay, so that setup is not traded for hold; the slow-corner delays at 10
# fF and 80 ps of input slew are 0.281 ns (dlygate4sd1_1, 0.130 ns fast) and 0.654 ns
# (dlygate4sd3_1, 0.295 ns fast). The larger cell serves a miss beyond 0.08 ns where
# setup allows it.
# The pass takes every path under eco_hold_margin_ns (0.03 ns unless the setup says),
# since the reroute after it moves hold by some picoseconds: at a target of 0 ns the
# top's eco stage ended at +0.001 ns and its finish stage, extracted again after the
# reroute, at -0.011 ns, six paths into the history writer.
set hold_margin [expr {[info exists eco_hold_margin_ns] ? $eco_hold_margin_ns : 0.03}]
set hold_setup_margin [expr {[info exists eco_hold_setup_margin_ns] ? $eco_hold_setup_margin_ns : 0.05}]
set hold_cells {sg13g2_dlygate4sd1_1 0.281 sg13g2_dlygate4sd3_1 0.654}
# A pass that delays a pin whose miss the cell does not cover leaves it to the next; on
# the top, two passes left 13 of 131 pins at up to -0.017 ns.
set hold_index 0

# Give a pin that no wire joins inside the block its layer's minimum area, by growing
# it into the block: the engine's unread bank_rsp_valid pin (0.6 by 0.2 um on Metal3)
# broke M3.d, since no wire adds to it.
set tech [[ord::get_db] getTech]
set grown 0
foreach bterm [$block getBTerms] {
  if {[llength [[$bterm getNet] getITerms]] > 0} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set min_area [expr {[$layer getArea] * 1.0e6}]
      set dx [$box getDX]
      set dy [$box getDY]
      if {$min_area <= 0 || $dx * $dy >= $min_area} {
        continue
      }
      # grow the long side by what the area needs, to the manufacturing grid, away
      # from the die edge that the pin touches
      set die [$block getDieArea]
      set grid [$tech getManufacturingGrid]
      if {$dx >= $dy} {
        set grow [expr {int(ceil(($min_area / $dy - $dx) / $grid + 1)) * $grid}]
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {$x1 == [$die xMax]} {set x0 [expr {$x0 - $grow}]} else {set x1 [expr {$x1 + $grow}]}
        set shape [list $x0 [$box yMin] $x1 [$box yMax]]
      } else {
        set grow [expr {int(ceil(($min_area / $dx - $dy) / $grid + 1)) * $grid}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$y1 == [$die yMax]} {set y0 [expr {$y0 - $grow}]} else {set y1 [expr {$y1 + $grow}]}
        set shape [list [$box xMin] $y0 [$box xMax] $y1]
      }
      if {[llength [$bpin getBoxes]] != 1} {
        error "eco: pin [$bterm getName] is under its minimum area and has more than one shape"
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus $status
      odb::dbBox_create $bpin $layer {*}$shape
      puts "eco: pin [$bterm getName] on [$layer getName] grown to $shape for its minimum area"
      incr grown
    }
  }
}

# Cells at the violations that a reroute leaves get room: every cell within 2 um of a
# marker is padded by 2 sites on each side and legalized again, and the nets of the
# cells that move are routed again with the violations' own nets. On engine_v4 the
# route and route_eco stages left 14 violations at five places where cells stood at
# about 100% of the area (20 cells on 405 um2 of a 20 by 20 um window, with 15 of the
# 97 clock gates in one 50 um bin), and 34 passes of the router's own repair did not
# clear them.
proc pad_crowded_cells {report expected} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $report r]
  set text [read $handle]
  close $handle
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer \S+} $text]
  if {[llength $boxes] / 5 != $expected} {
    error "$::stage: [expr {[llength $boxes] / 5}] marker boxes read in $report against $expected violations"
  }
  set reach [expr {2.0 * $dbu}]
  set padded {}
  foreach {match x0 y0 x1 y1} $boxes {
    set box_x0 [expr {$x0 * $dbu - $reach}]
    set box_y0 [expr {$y0 * $dbu - $reach}]
    set box_x1 [expr {$x1 * $dbu + $reach}]
    set box_y1 [expr {$y1 * $dbu + $reach}]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set bbox [$inst getBBox]
      if {[$bbox xMax] < $box_x0 || [$bbox xMin] > $box_x1 || [$bbox yMax] < $box_y0 || [$bbox yMin] > $box_y1} {
        continue
      }
      if {[$inst getName] ni $padded} {
        lappend padded [$inst getName]
      }
    }
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  # one query a name, since a list of names would have its escapes doubled
  set cells [lmap name $padded {get_cells $name}]
  set_placement_padding -instances $cells -left 2 -right 2
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  set moved {}
  foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  set nets [unroute_nets_of $moved]
  puts "$::stage: [llength $padded] cells at the violations padded, [llength $moved] cells moved, [llength $nets] nets to route again"
}

# Edits run in rounds (eco_rounds, 2 unless the setup says). The first round times the
# wires of the antenna stage, on which a buffer put in shows only its own delay, since
# its driver keeps the whole wire until extraction: on the scratch top that read -0.252
# ns after the finish stage, the eco stage had timed itself at -1.028 ns, and the
# worst path after the finish stage ran through cells that it had not seen fail. Each
# later round extracts the rerouted database again and sizes, buffers and delays by
# delay on those wires.
set eco_rounds [expr {[info exists eco_rounds] ? $eco_rounds : 2}]
set changed 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    if {$changed == 0} {
      break
    }
    write_db $build_dir/6_eco_round.odb
    extract_in_child $build_dir/6_eco_round.odb $build_dir/6_eco_round.spef
    read_corner_spef $build_dir/6_eco_round.spef {slow fast} 0
    read_constraints $sdc_func
    puts "eco: round $round on the extracted wires of the last round"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    if {[sta::worst_slack_cmd max] >= $margin * 1e-9 && [sta::worst_slack_cmd min] >= 0} {
      puts "eco: setup keeps $margin ns and hold is met, so no more rounds"
      break
    }
    start_edits
    if {[info exists eco_port_register_skew_ns]} {
      port_register_passes $port_register_names $eco_port_register_skew_ns
    }
    if {$gate_drive_slew > 0} {
      # the gate drive buffers of the first round are timed on their own wires from here
      port_skew_passes
      report_worst_slack -max -digits 3
      report_worst_slack -min -digits 3
    }
  }
  set slew_only 0
  set passes [expr {$round == 1 ? 4 : $delay_passes}]
  if {$round == 1 && [sta::worst_slack_cmd max] < -$max_miss * 1e-9} {
    puts "eco: setup misses by more than $max_miss ns, so only cells over $slew_limit ns of output slew are upsized"
    set slew_only 1
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    set pass_start_wns [sta::worst_slack_cmd max]
    set sized {}
    set old_masters {}
    set unsizable {}
    foreach path $paths {
      set worst ""
      set worst_delay 0
      set previous 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$arrival - $previous}]
        set previous $arrival
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        if {$slew_only && [get_property $pin slew_max] <= $slew_limit} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        # Flip-flops grow too (a register's output carried 0.09 pF at 0.59 ns of slew at
        # the start of the top's worst path); clock gates keep their size.
        if {$inst eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
          continue
        }
        set sizable [expr {[next_size [[$inst getMaster] getName]] ne ""}]
        set bufferable [expr {[get_full_name $pin] ni $unsizable && [get_full_name $pin] ni $drive_done
          && ![string match eco_drive_* [$inst getName]]}]
        if {!$sizable && $slew_only} {
          if {$bufferable} {
            lappend unsizable [get_full_name $pin]
          }
          continue
        }
        if {!$sizable && !($bufferable && [get_property $pin slew_max] > $buffer_slew)} {
          continue
        }
        if {$delay > $worst_delay} {
          set worst_delay $delay
          set worst $inst
          set worst_pin [get_full_name $pin]
          set worst_sizable $sizable
        }
      }
      # By delay, the slowest output on the path grows, or is buffered where its cell has
      # no larger size: on the top rebuilt on the engine with its pins over 1,047 um, four
      # passes by delay left -0.440 ns behind an sg13g2_sdfrbpq_2 driving 0.29 pF and an
      # sg13g2_xnor2_1 at 0.95 ns of slew, the largest of their kinds.
      if {$worst eq ""} {
        continue
      }
      if {$worst_sizable && [$worst getName] ni $sized} {
        lappend sized [$worst getName]
        lappend old_masters [$worst getName] [[$worst getMaster] getName]
        replace_cell [get_cells [$worst getName]] [next_size [[$worst getMaster] getName]]
      } elseif {!$worst_sizable && $worst_pin ni $unsizable} {
        lappend unsizable $worst_pin
      }
    }
    # A pass by delay whose sizes leave the worst slack lower is undone, and the passes
    # end: a larger cell loads its driver more, and on top_v11's third round four passes took
    # the extracted -0.210 ns to -0.339 ns.
    if {!$slew_only && [llength $sized] > 0 && [sta::worst_slack_cmd max] < $pass_start_wns - 1e-12} {
      set pass_end_wns [sta::worst_slack_cmd max]
      foreach {name master} $old_masters {
        replace_cell [get_cells $name] $master
      }
      puts [format "eco: setup pass %d took the worst slack from %.3f to %.3f ns, so its %d sizes are undone (%.3f ns)" \
        $pass [expr {$pass_start_wns * 1e9}] [expr {$pass_end_wns * 1e9}] [llength $sized] [expr {[sta::worst_slack_cmd max] * 1e9}]]
      break
    }
    set buffered 0
    foreach name $unsizable {
      lappend drive_done $name
      set db_pin [sta::sta_to_db_pin [get_pins $name]]
      if {[$db_pin getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [[$db_pin getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set box [$db_pin getBBox]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $drive_buffer -load_pins $loads \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name eco_drive_[incr drive_index] -net_name eco_drive_net_$drive_index
      incr buffered
    }
    puts "eco: setup pass $pass: [llength $paths] paths under $margin ns, [llength $sized] cells upsized, $buffered drivers buffered"
    if {$slew_only && [sta::worst_slack_cmd max] >= -$max_miss * 1e-9} {
      puts "eco: setup now misses by less than $max_miss ns, so the next passes upsize by delay"
      set slew_only 0
      set passes [expr {$pass + $delay_passes}]
    } elseif {[llength $sized] == 0 && $buffered == 0 && $slew_only} {
      # Nothing left over the slew limit: size by delay. On the same scratch top, weak
      # port buffers under the limit (sg13g2_buf_1 at 0.996 ns) left -0.616 ns into the
      # enable of a root clock gate.
      puts "eco: no cell on the paths is over the slew limit, so the next passes upsize by delay"
      set slew_only 0
      set passes [expr {$pass + $delay_passes}]
    } elseif {[llength $sized] == 0 && $buffered == 0} {
      break
    }
  }
  report_worst_slack -max -digits 3
  report_tns -digits 3

  # Useful skew, from round eco_useful_skew_round on (off unless the setup sets it): a
  # flip-flop whose data input still misses setup after the sizing passes, while the
  # paths from its output keep eco_useful_skew_out_ns (1.0 unless the setup says) and its
  # data input keeps 0.25 ns of hold, gets its clock later through a
  # sg13g2_dlygate4sd1_1 and a sg13g2_buf_2 put in front of its clock pin, once. About
  # 0.45 ns at the slow corner and 0.2 ns at the fast one (the cells' tables at light
  # load); groups of up to four pins within eco_clock_split_span_um keep the buf_2's
  # load light, for the clock-pin slew limit of 150 ps at the typical corner. On top_v11 the last 15 endpoints
  # (rx_bin_data[16] to [30], -0.341 ns) were such registers: their outputs kept 3.5 to
  # 5.2 ns of setup slack and their data inputs 0.34 to 0.53 ns of hold at the fast
  # corner, on data paths over 7 ns that cross the die from the receive filterbank. The
  # scan input's hold, which the later clock shortens too, is left to the hold passes
  # below, since a scan path from a neighbour's output has setup slack for a delay cell
  # (five of those 15 registers kept 0.115 to 0.235 ns there).
  if {[info exists eco_useful_skew_round] && $round >= $eco_useful_skew_round} {
    set skew_out [expr {[info exists eco_useful_skew_out_ns] ? $eco_useful_skew_out_ns : 1.0}]
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    set ends [lmap path $paths {get_full_name [get_property $path endpoint]}]
    set by_net [dict create]
    set refused 0
    foreach name $ends {
      set db_pin [sta::sta_to_db_pin [get_pins $name]]
      if {$db_pin eq "NULL"} {
        continue
      }
      set inst [$db_pin getInst]
      set master [$inst getMaster]
      if {![$master isSequential] || [$inst findITerm Q] eq "NULL" || [$inst findITerm CLK] eq "NULL"
          || [[$db_pin getMTerm] getName] ni {D SCD}} {
        continue
      }
      set clock_net [[$inst findITerm CLK] getNet]
      set driver ""
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      set inst_name [$inst getName]
      set hold_room [get_property [get_pins $inst_name/D] slack_min]
      if {![string is double -strict $hold_room]} {
        set hold_room 1e9
      }
      set out_slack [get_property [get_pins $inst_name/Q] slack_max]
      if {[string match eco_skew_* $driver] || ([string is double -strict $out_slack] && $out_slack < $skew_out)
          || $hold_room < 0.25} {
        puts [format "eco: useful skew: %s refused (clock driver %s, output slack %s ns, data hold slack %.3f ns)" \
          $inst_name $driver $out_slack $hold_room]
        incr refused
        continue
      }
      dict lappend by_net [$clock_net getName] $inst_name
    }
    set skewed 0
    set skew_groups 0
    if {![info exists ::eco_skew_index]} {
      set ::eco_skew_index 0
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach net_name [dict keys $by_net] {
      foreach names [clock_split_groups [lsort -unique [dict get $by_net $net_name]] $split_span] {
        while {[llength $names] > 0} {
          set group [lrange $names 0 3]
          set names [lrange $names 4 end]
          set pins {}
          set sum_x 0.0
          set sum_y 0.0
          foreach name $group {
            lappend pins [get_pins $name/CLK]
            lassign [register_center $name] center_x center_y
            set sum_x [expr {$sum_x + $center_x}]
            set sum_y [expr {$sum_y + $center_y}]
          }
          set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
          incr skew_groups
          set index [incr ::eco_skew_index]
          insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
            -buffer_name eco_skew_$index -net_name eco_skew_net_$index
          # the buffer's name gets a number appended, so find it as the pins' new driver
          set buffer_inst ""
          foreach iterm [[[[$block findInst [lindex $group 0]] findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
              set buffer_inst [[$iterm getInst] getName]
            }
          }
          if {![string match eco_skew_* $buffer_inst]} {
            error "eco: useful skew: the clock pin of [lindex $group 0] is not driven by the new buffer"
          }
          insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $buffer_inst/A] \
            -location $location -buffer_name eco_skew_delay_$index -net_name eco_skew_delay_net_$index
          incr skewed [llength $group]
        }
      }
    }
    puts "eco: useful skew: [llength $ends] endpoints under 0 ns, $skewed registers clocked later in $skew_groups groups, $refused refused for their output or hold slack or an earlier skew"
    report_worst_slack -max -digits 3
  }

  for {set pass 1} {$pass <= 3} {incr pass} {
    set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin]
    # Read the path ends before any pin's setup slack, since that query frees them.
    set misses [lmap path $paths {list [get_property $path endpoint] [get_property $path slack]}]
    set delayed 0
    set blocked 0
    foreach miss $misses {
      lassign $miss pin hold_slack
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        continue
      }
      set master [[$db_pin getInst] getMaster]
      if {!([$master isSequential] && [[$db_pin getMTerm] getName] in {D SCD}) && ![$master isBlock]} {
        continue
      }
      set setup_slack [get_property $pin slack_max]
      set cell ""
      foreach {candidate delay} $hold_cells {
        if {$setup_slack > $delay + $hold_setup_margin
            && ($cell eq "" || $hold_slack - $hold_margin < -0.08)} {
          set cell $candidate
        }
      }
      if {$cell eq ""} {
        incr blocked
        continue
      }
      # beside the pin, which on a memory lies far from the instance's origin
      set box [$db_pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_hold_[incr hold_index] -net_name eco_hold_net_$hold_index
      incr delayed
    }
    puts "eco: hold pass $pass: [llength $paths] hold paths under $hold_margin ns, $delayed flop and memory inputs delayed, $blocked left for lack of setup slack"
    if {$delayed == 0} {
      break
    }
  }
  report_worst_slack -min -digits 3

  # Reroute the nets of every resized or moved cell, with every other wire kept.
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend touched $inst
    }
  }
  if {$round == 1} {
    foreach name $chain_ends {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && $inst ni $touched} {
        lappend touched $inst
      }
    }
  }
  set changed [llength $touched]
  set nets [unroute_nets_of $touched]
  puts "eco: $changed cells added, resized or moved, rerouting [llength $nets] nets"
  # With congestion allowed, the incremental global route keeps the wires of the nets
  # that it did not route again. Without it, on engine_v4, it took the wires off 872
  # untouched nets through the crowded places besides the 151 of the edits (1,023 nets
  # without a wire after it), and the reroute read 21,668 violations after its first
  # pass and 10,777 after its third; with it, the same edits left 151.
  global_route -end_incremental -allow_congestion
  set violations 0
  if {$changed > 0 || ($grown > 0 && $round == 1)} {
    detailed_route -output_drc $build_dir/reports/6_eco.drc.rpt -droute_end_iter $end_iteration
    lassign [drt_report_nets $build_dir/reports/6_eco.drc.rpt] violations violation_nets
    puts "eco: $violations routing violations left"
    # Where the reroute leaves violations, take the wires of the nets they name off and
    # route those again, as route_eco does: the engine's reroute after its clock edits
    # (147 nets) stopped at 13 shorts on Metal2 and Metal3 after 64 passes.
    for {set attempt 1} {$attempt <= 2 && $violations > 0} {incr attempt} {
      global_route -start_incremental
      pad_crowded_cells $build_dir/reports/6_eco.drc.rpt $violations
      foreach name $violation_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: the router's report names net $name, which the database lacks"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental -allow_congestion
      file delete -force $build_dir/reports/6_eco.drc.rpt
      detailed_route -output_drc $build_dir/reports/6_eco.drc.rpt -droute_end_iter $end_iteration
      lassign [drt_report_nets $build_dir/reports/6_eco.drc.rpt] violations violation_nets
      puts "eco: rerouting the nets of the violations, attempt $attempt: $violations violations left"
    }
    # the rerouted nets can break the antenna ratio again
    lassign [repair_antenna_rounds $antenna_rounds $violations $end_iteration] violations over
  }
}
check_antennas -report_file $build_dir/reports/6_eco.antenna.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
report_stage 6_eco
save_stage 6_eco
