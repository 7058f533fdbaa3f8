# Antenna report reading and net splitting for the antenna stage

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
    -buffer_name antenna_split_$index -net_name antenna_split_net_$index
  set gate_net [[$gate findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[$gate_net getName] eq $net_name} {
    error "$::stage: pin $pin_name stayed on net $net_name after the split"
  }
  puts "$::stage: split $net_name at ($x, $y) um for [llength $load_pins] pins beside $pin_name"
  return [list $net_name [$gate_net getName]]
}
