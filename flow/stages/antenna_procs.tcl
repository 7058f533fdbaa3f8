# Antenna repair on a routed database without moving a placed cell, for the antenna
# stage and for the eco stage, whose reroute can break the ratio again

# Read check_antennas' report into a list of {net pin} pairs, one for each pin with a
# violated ratio. A line of any other kind stops the stage.
proc antenna_violations {report} {
  set pairs {}
  set net ""
  set pin ""
  set handle [open $report r]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "Layer: *" $line] || [string match "Partial area ratio: *" $line]
        || [string match "Cumulative area ratio: *" $line]} {
      continue
    }
    if {[regexp {^Net: (\S+)$} $line match name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^Pin: +(\S+) \(\S+\)$} $line match name]} {
      set pin $name
    } elseif {[regexp {^Required ratio: +[0-9.]+ \([A-Za-z ]+\)( \(VIOLATED\))?$} $line match violated]} {
      if {$violated ne ""} {
        if {$net eq "" || $pin eq ""} {
          error "$::stage: violation before its net and pin in $report"
        }
        if {[list $net $pin] ni $pairs} {
          lappend pairs [list $net $pin]
        }
      }
    } else {
      error "$::stage: unparsed line '$line' in $report"
    }
  }
  return $pairs
}

# Split a net whose wire to one gate stays over the ratio with diodes beside the gate
# (a long run on one layer that reaches the diodes only through the layer above): put
# a buffer halfway between the driver and the gate, and give it the gate and the
# diodes within 20 um of it. Each half then carries about half the run. Returns the
# names of the two nets.
proc split_antenna_net {net_name pin_name index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "$::stage: the antenna report names net $net_name, which the database lacks"
  }
  set slash [string last / $pin_name]
  set gate [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$gate eq "NULL"} {
    error "$::stage: the antenna report names pin $pin_name, whose instance the database lacks"
  }
  set driver ""
  set loads {}
  lassign [$gate getLocation] gate_x gate_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {$inst eq $gate
              || ([[$inst getMaster] getName] eq "sg13g2_antennanp"
                  && abs($x - $gate_x) + abs($y - $gate_y) < 20 * $dbu)} {
      lappend loads [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {$driver eq ""} {
    error "$::stage: net $net_name has no driver to split it from"
  }
  lassign [$driver getLocation] driver_x driver_y
  set x [expr {($driver_x + $gate_x) / 2.0 / $dbu}]
  set y [expr {($driver_y + $gate_y) / 2.0 / $dbu}]
  # one query a pin, since a list of names would have its escapes doubled
  set load_pins {}
  foreach load $loads {
    lappend load_pins [get_pins $load]
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $net_name] \
    -load_pins $load_pins -location [list $x $y] \
    -buffer_name ${::stage}_split_$index -net_name ${::stage}_split_net_$index
  set gate_net [[$gate findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[$gate_net getName] eq $net_name} {
    error "$::stage: pin $pin_name stayed on net $net_name after the split"
  }
  puts "$::stage: split $net_name at ($x, $y) um for [llength $load_pins] pins beside $pin_name"
  return [list $net_name [$gate_net getName]]
}

# Each round locks every placed cell, so that the diodes go into free sites beside the
# gates and no cell moves under its wires, takes the wires of the nets that gained a
# diode off, and routes them again with every other wire kept. The repair inside
# detailed routing (route stage) moved neighbouring cells instead, and its reroute rose
# from 0 to 4,614 violations on the engine. Rounds stop once routing leaves more
# violations than the caller allows.
# A net that diodes beside its gate do not mend is split by a buffer halfway (see
# split_antenna_net): on the engine, a 280 um Metal2 scan hop stayed at a ratio of 252
# after three rounds, with its diodes joined to it only through Metal3.

# Lock the placed cells and note every instance, before an edit.
proc lock_cells {} {
  set ::locked {}
  set ::places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
  global_route -start_incremental
}

# Take the wires off the signal nets of the given instances, so that the incremental
# router routes them again. Returns the names of the nets.
proc unroute_nets_of {instances} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $nets
}

# Release the locked cells, and reroute the nets of new or moved instances. The router's
# report is reports/6_<stage>.drc.rpt. Returns the violations that routing left.
proc reroute_edits {what end_iteration} {
  set block [ord::get_db_block]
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
  foreach inst [$block getInsts] {
    if {![dict exists $::places [$inst getName]]} {
      incr added
      lappend changed $inst
    }
  }
  set nets [unroute_nets_of $changed]
  puts "$::stage: $what put in $added cells, moved $moved placed cells, rerouting [llength $nets] nets"
  global_route -end_incremental
  set report $::build_dir/reports/6_$::stage.drc.rpt
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter $end_iteration
  lassign [drt_report_nets $report] violations nets
  return $violations
}

# Repair the nets over the ratio in up to the given rounds of diodes, then split what
# is left, as long as routing leaves no more violations than allowed (none unless the
# caller says). Fillers must be out of the rows (remove_fillers) when any net is over.
# Returns the routing violations and the nets still over the ratio.
proc repair_antenna_rounds {rounds violations end_iteration {allowed 0}} {
  set over [check_antennas]
  puts "$::stage: $over nets over the ratio"
  for {set round 1} {$round <= $rounds && $over > 0 && $violations <= $allowed} {incr round} {
    lock_cells
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 \
      {*}[expr {[info exists ::grt_congestion_iterations] ? "-allow_congestion" : ""}]
    set violations [reroute_edits "antenna round $round" $end_iteration]
    set over [check_antennas]
    puts "$::stage: antenna round $round left $violations routing violations and $over nets over the ratio"
  }
  if {$over > 0 && $violations <= $allowed} {
    check_antennas -report_file $::build_dir/reports/6_$::stage.rounds.rpt
    lock_cells
    set index 0
    foreach pair [antenna_violations $::build_dir/reports/6_$::stage.rounds.rpt] {
      split_antenna_net {*}$pair [incr index]
    }
    detailed_placement
    set violations [reroute_edits "splitting $index nets" $end_iteration]
    set over [check_antennas]
    puts "$::stage: the splits left $violations routing violations and $over nets over the ratio"
  }
  return [list $violations $over]
}
