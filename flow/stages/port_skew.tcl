# Port-register clock skew, for the eco stage
#
# Sign-off wants every register on a port path clocked within 300 ps of those registers'
# mean arrival at each corner (2% of the period, or 300 ps). The eco stage's gate pass
# (port_skew_passes) delays whole gated branches against the mean of every register; it
# cannot reach a port register on a free branch, or one whose gate also feeds late
# registers. On the engine's build of commit ce6eaaf, sign-off read res_data[19] at
# 2.24 ns against the port registers' mean of 2.612 ns (0.372 ns, 12 of 272 over), and
# the global route of the next build put the same register first, at 2.371 ns against
# 2.638 ns. This pass gives each leaf clock net's early port registers a buffer of their
# own in front of their clock pins, so that only they are delayed.

# The registers that a port reaches through logic alone, with the port's direction, as a
# dict of instance name to "in" or "out". Ports named in the list are left out (the clock,
# and scan, test and reset inputs, which are constant or untimed in the functional mode).
proc port_registers {skipped} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skipped || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [$inst findITerm Q] ne "NULL"} {
          dict set registers [$inst getName] [expr {$input ? "in" : "out"}]
          continue
        }
        if {[$master isSequential]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $registers
}

# The late clock arrival at a register's clock pin at the loaded corner, in ns.
proc register_clock_arrival {name} {
  set vertex [lindex [[get_pins $name/CLK] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "$::stage: no clock arrives at $name/CLK"
  }
  return [expr {[$path arrival] * 1e9}]
}

# The port registers' arrivals as a dict, and their mean.
proc port_register_arrivals {names} {
  # the arrival query does not bring the search up to date after an edit
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set sum 0.0
  foreach name $names {
    set arrival [register_clock_arrival $name]
    dict set arrivals $name $arrival
    set sum [expr {$sum + $arrival}]
  }
  return [list $arrivals [expr {$sum / [llength $names]}]]
}

# The registers that a clock net reaches through buffers and clock gates.
proc clock_cone_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$inst findITerm GCLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[$master isSequential]} {
        lappend registers [$inst getName]
      } elseif {[string match sg13g2_buf_* [$master getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $registers
}

# Walking up from a register's clock pin through buffers and clock gates, the first
# buffer that drives one load alone, or "" where there is none before the clock port.
proc single_load_clock_buffer {register} {
  set net [[[ord::get_db_block] findInst $register] findITerm CLK]
  set net [$net getNet]
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        return $driver
      }
      set net [[$driver findITerm A] getNet]
    } elseif {[$driver findITerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Up to three passes. Each gives the port registers that arrive more than target ns
# before the mean one sg13g2_buf_1 a leaf net, ahead of their clock pins, placed at
# their centre. A late port register is brought forward by taking out the nearest
# buffer above it that drives one load alone, where every port register behind that
# buffer is late: on the engine's build engine_v4, 16 bank request registers behind one
# clock gate arrived 0.33 ns after the port registers' mean at the slow corner, and the
# tree builder's delay buffer in front of that gate alone took 0.12 ns. Returns the
# number of buffers put in and taken out.
proc port_register_passes {names target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [port_register_arrivals $names] arrivals mean
    set early [dict create]
    set late 0
    dict for {name arrival} $arrivals {
      if {$arrival < $mean - $target} {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        dict lappend early [$net getName] $name
      } elseif {$arrival > $mean + $target} {
        incr late
      }
    }
    puts [format "%s: port registers pass %d: %d registers, mean %.3f ns, %d more than %.2f ns early on %d leaf nets, %d late" \
      $::stage $pass [llength $names] $mean [llength [concat {*}[dict values $early]]] $target [dict size $early] $late]
    # late registers: the buffers to take out
    set bypass {}
    dict for {name arrival} $arrivals {
      if {$arrival <= $mean + $target} {
        continue
      }
      set buffer [single_load_clock_buffer $name]
      if {$buffer eq "" || [$buffer getName] in $bypass} {
        continue
      }
      set all_late 1
      foreach register [clock_cone_registers [[$buffer findITerm X] getNet]] {
        if {[dict exists $arrivals $register] && [dict get $arrivals $register] <= $mean + $target} {
          set all_late 0
        }
      }
      if {$all_late} {
        lappend bypass [$buffer getName]
      }
    }
    foreach name $bypass {
      set buffer [$block findInst $name]
      set input_net [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm X] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm X] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      if {[$input_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$input_net getWire]
      }
      incr added
      puts "$::stage: port registers: clock buffer $name taken out ahead of late port registers"
    }
    if {[dict size $early] == 0 && [llength $bypass] == 0} {
      break
    }
    dict for {net_name registers} $early {
      set x 0
      set y 0
      foreach name $registers {
        lassign [[$block findInst $name] getLocation] rx ry
        set x [expr {$x + $rx / [llength $registers]}]
        set y [expr {$y + $ry / [llength $registers]}]
      }
      # by odb, since insert_buffer stopped on a placer without rows read (SIGFPE in
      # Opendp::pointOffMacro) in a session that had not legalized yet; the stage
      # legalizes the new cells with its other edits
      incr added
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] ${::stage}_port_clock_$added]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${::stage}_port_clock_net_$added]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$block findNet $net_name]
      [$buffer findITerm X] connect $net
      foreach name $registers {
        set iterm [[$block findInst $name] findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
    }
    global_connect
  }
  lassign [port_register_arrivals $names] arrivals mean
  set spread 0.0
  dict for {name arrival} $arrivals {
    set spread [expr {max($spread, abs($arrival - $mean))}]
  }
  puts [format "%s: port registers: %d clock buffers put in or taken out, the farthest register %.3f ns from the mean of %.3f ns" \
    $::stage $added $spread $mean]
  return $added
}
