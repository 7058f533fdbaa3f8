# Port timing of the engine, flat or on its view

source scripts/flat_timing.design.tcl

set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set tag $view.$corner
puts "PROGRESS session $tag"

# read the design
read_liberty [kit_cell_liberty $corner]
if {$view eq "flat"} {
  read_verilog [flat_input HANDOFF_NETLIST]
  flat_link fbc_engine
} elseif {$view eq "view"} {
  read_liberty [flat_input HANDOFF_LIBERTY]
  read_verilog [flat_input HANDOFF_WRAPPER]
  flat_link fbc_engine_view
  if {[get_property [get_cells u_view] ref_name] ne "fbc_engine" || [get_property [get_cells u_view] is_hierarchical]} {
    flat_fail "link: u_view is not the fbc_engine cell of [flat_input HANDOFF_LIBERTY]"
  }
} else {
  flat_fail "HANDOFF_VIEW is $view, not flat or view"
}
puts "PROGRESS linked the $view design"

# Read the constraints before the clock is propagated, so the port delays count from the
# clock edge (no reference pin), as the view was written. The clock port is left undriven,
# as for the view, whose clock-tree arcs start at an ideal edge on the pin.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  set data_names [lmap port [all_inputs -no_clocks] {get_name $port}]
  set data_ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] in $data_names} {
      lappend data_ports $port
    }
  }
  handoff_set_driving_cell {*}[lrange $args 0 end-1] $data_ports
}
read_sdc [flat_input HANDOFF_SDC]
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set sta_recovery_removal_checks_enabled 1
if {$view eq "flat"} {
  read_spef [flat_input HANDOFF_SPEF]
  flat_check_annotation $::env(HANDOFF_BOUND)
}
puts "PROGRESS constraints and parasitics read"

# measure the clock insertion at the registers
if {$view eq "flat"} {
  set report [flat_capture {report_clock_latency -clock clk}]
  if {![regexp -line {^\s*0\.00\s+0\.00 source latency} $report]
      || ![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $report -> early late]} {
    puts $report
    flat_fail "clock latency report not understood"
  }
  puts "RESULT insertion_min $early"
  puts "RESULT insertion_max $late"
  puts "RESULT insertion_mean [mean_clock_arrival clk]"
}

# report the worst path through each port, both sides
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side]
    }
    if {[llength $ends] == 0} {
      puts "PORT $name $direction $side none"
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    puts "PORT $name $direction $side [get_property $end slack] $first $last"
  }
}
puts "DONE $tag"
