# Engine floorplan and scan check

set block_name [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "fbc_engine"}]
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/$block_name"}]
source flow/$block_name/setup.tcl
set failures 0

proc pass {message} {
  puts "check_floorplan: pass $message"
}

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc microns {value} {
  return [expr {[ord::dbu_to_microns $value]}]
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# Follow a net through buffers and delay cells to the pins that really load it.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[net_loads [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Follow a pin's net back through buffers to the port or cell that drives it.
proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      return [net_source [[$inst findITerm A] getNet]]
    }
    return [list cell $master]
  }
  return [list none ""]
}

# Check the starting utilization alone (FLOORPLAN_RULES=start), the placed design alone
# (layout) or both, so that a start off the specification's figure is its own listed item.
set rules [expr {[info exists ::env(FLOORPLAN_RULES)] ? $::env(FLOORPLAN_RULES) : "all"}]
if {$rules ni {all start layout}} {
  error "check_floorplan: FLOORPLAN_RULES is $rules, expected all, start or layout"
}

# starting utilization from the floorplan stage
if {$rules in {all start}} {
  set figures [dict create]
  set handle [open $build_dir/reports/2_floorplan.figures]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set figures {*}$line
  }
  close $handle
  set start [dict get $figures utilization]

  # Hold the start to the specification's 58%, whatever the flow's setup asks for.
  set specified_start 0.58
  if {abs($start - $specified_start) <= 0.01} {
    pass [format "starting utilization %.3f, specified %.2f" $start $specified_start]
  } else {
    fail [format "starting utilization %.3f, specified %.2f" $start $specified_start]
  }
}
if {$rules eq "start"} {
  if {$failures > 0} {
    error "check_floorplan: $failures failures"
  }
  puts "check_floorplan: all checks pass"
  exit
}

# placed design
source flow/lib/kit.tcl
read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
set source [expr {[info exists ::env(CHECK_SOURCE)] ? $::env(CHECK_SOURCE) : "$build_dir/4_place.odb"}]
read_db $source
set block [ord::get_db_block]
puts "check_floorplan: $source"

# placed utilization
set placed [expr {[cell_area $block] / [core_area $block]}]
if {$placed <= $max_placed_utilization} {
  pass [format "placed utilization %.3f, at most %.2f" $placed $max_placed_utilization]
} else {
  fail [format "placed utilization %.3f, at most %.2f" $placed $max_placed_utilization]
}

# square die
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
if {$width == $height} {
  pass "square die of $width um"
} else {
  fail "die of $width x $height um is not square"
}

# signal pins: layer, edge, span and interface order
set pins {}
set wrong_layer 0
set off_edge 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  set box [lindex $boxes 0]
  if {[[$box getTechLayer] getName] ne $pin_layer} {
    incr wrong_layer
  }
  if {[$box xMax] != [$die xMax]} {
    incr off_edge
  }
  lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
}
set pins [lsort -integer -index 0 $pins]
if {$wrong_layer == 0} {
  pass "[llength $pins] signal pins on $pin_layer"
} else {
  fail "$wrong_layer signal pins are not on $pin_layer"
}
if {$off_edge == 0} {
  pass "every signal pin on the east edge"
} else {
  fail "$off_edge signal pins are off the east edge"
}
set low [expr {[microns [lindex $pins 0 0]] - [microns [$die yMin]]}]
set high [expr {[microns [lindex $pins end 0]] - [microns [$die yMin]]}]
if {$high <= $pin_span + 10.0} {
  pass [format "pins from %.1f to %.1f um above the south edge, span about %.0f um" $low $high $pin_span]
} else {
  fail [format "pins reach %.1f um above the south edge, more than %.0f um" $high $pin_span]
}
set runs {}
set previous ""
foreach pin $pins {
  set interface [regsub {\[[0-9]+\]$} [lindex $pin 1] {}]
  if {$interface ne $previous} {
    lappend runs $interface
    set previous $interface
  }
}
if {[llength $runs] == [llength [lsort -unique $runs]]} {
  pass "[llength $runs] ports, each bus in one run"
} else {
  fail "a bus is split among other pins"
}

# supply pins and routing layers
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no $net pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] eq $pdn_pin_layers} {
    pass "$net pins on $pdn_pin_layers"
  } else {
    fail "$net pins on [lsort -unique $layers], planned $pdn_pin_layers"
  }
}
if {$min_routing_layer in {Metal1 Metal2} && $max_routing_layer eq "Metal4"} {
  pass "signal routing on $min_routing_layer to $max_routing_layer"
} else {
  fail "signal routing on $min_routing_layer to $max_routing_layer, allowed Metal1 to Metal4"
}
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires == 0} {
  pass "no signal wire above $max_routing_layer"
} else {
  fail "$high_wires signal nets have wires above $max_routing_layer"
}

# scan chains
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set chained {}
set chains 0
foreach bit $scan_bits {
  set bterm [$block findBTerm $scan_in_port\[$bit\]]
  set length 0
  set net [$bterm getNet]
  set last ""
  set reached_out 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set next "NULL"
    foreach load [net_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "$scan_out_port\[$bit\]"} {
          set reached_out 1
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SCD"} {
        set last [$load getInst]
        lappend chained [$last getName]
        incr length
        set next [[$last findITerm Q] getNet]
      }
    }
    if {$reached_out} {
      break
    }
    set net $next
  }
  if {!$reached_out} {
    fail "chain $bit from $scan_in_port\[$bit\] does not reach $scan_out_port\[$bit\]"
    continue
  }
  incr chains
  set avoided [expr {[info exists scan_avoid_at_end] ? $scan_avoid_at_end : {}}]
  foreach pattern $avoided {
    if {[string match $pattern [$last getName]]} {
      fail "chain $bit ends on synchroniser stage [$last getName]"
    }
  }
  puts "check_floorplan: chain $bit has $length flops"
}
if {$chains == $scan_chains} {
  pass "$chains scan chains"
} else {
  fail "$chains complete scan chains, planned $scan_chains"
}
set unique [llength [lsort -unique $chained]]
if {$unique == [llength $scan_flops] && $unique == [llength $chained]} {
  pass "every one of the [llength $scan_flops] scan flops is in exactly one chain"
} else {
  fail "[llength $chained] chain places for [llength $scan_flops] scan flops ($unique distinct)"
}
set free_enables 0
foreach inst $scan_flops {
  if {[net_source [[$inst findITerm SCE] getNet]] ne [list port $scan_enable_port]} {
    incr free_enables
  }
}
if {$free_enables == 0} {
  pass "every scan enable comes from $scan_enable_port"
} else {
  fail "$free_enables scan flops take their scan enable from elsewhere"
}

# clock gates
set plain_gates 0
set gates 0
set tied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_lgcp_1"} {
    incr plain_gates
  }
  if {$master eq "sg13g2_slgcp_1"} {
    incr gates
    # Root gates (fbc_clock_gate) take test_mode, inferred gates scan_en.
    set expected [expr {[string match *u_cell [$inst getName]] ? "test_mode" : $scan_enable_port}]
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [net_source $net] ne [list port $expected]} {
      incr tied
      puts "check_floorplan: [$inst getName]/SCE comes from [expr {$net eq "NULL" ? "nothing" : [net_source $net]}]"
    }
  }
}
if {$plain_gates == 0} {
  pass "no sg13g2_lgcp_1"
} else {
  fail "$plain_gates sg13g2_lgcp_1 gates"
}
if {$tied == 0} {
  pass "every SCE of the $gates sg13g2_slgcp_1 gates comes from test_mode (root gates) or $scan_enable_port"
} else {
  fail "$tied of $gates sg13g2_slgcp_1 gates have SCE tied or driven from elsewhere"
}

if {$failures > 0} {
  error "check_floorplan: $failures failures"
}
puts "check_floorplan: all checks pass"
