# Clock arrivals at every clock sink of one level

source scripts/flat_timing.design.tcl

set level $::env(SKEW_LEVEL)
set corner $::env(SKEW_CORNER)
set out $::env(SKEW_OUT)
set bound $::env(SKEW_BOUND)
set tag $level.$corner
puts "PROGRESS session $tag"

# design, parasitics and constraints
if {$level eq "engine"} {
  flat_read_libraries $corner
  read_verilog [flat_input SKEW_ENGINE_NETLIST]
  flat_link fbc_engine
  read_spef [flat_input SKEW_ENGINE_SPEF]
  flat_check_annotation $bound
  set ::clock_tree_built 1
  read_sdc constraints/fbc_engine.func.sdc
  set_propagated_clock [all_clocks]
} elseif {$level eq "top"} {
  flat_read_libraries $corner
  flat_link_two_levels [flat_input SKEW_TOP_NETLIST] [flat_input SKEW_ENGINE_NETLIST]
  flat_read_parasitics [flat_input SKEW_TOP_SPEF] [flat_input SKEW_ENGINE_SPEF] $bound
  flat_read_constraints func
} else {
  flat_fail "SKEW_LEVEL is $level, not engine or top"
}

proc arrival_line {kind pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    flat_fail "no clock arrival at [get_full_name $pin]"
  }
  return "$kind [get_full_name $pin] $early $late"
}

# Register and memory clock pins, by their rising-edge arrival, early and late.
set handle [open $out/$tag.arrivals w]
set registers 0
set memories 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    continue
  }
  puts $handle [arrival_line REG $pin]
  incr registers
}
foreach cell [get_cells -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]]} {
      puts $handle [arrival_line MEM $pin]
      incr memories
    }
  }
}

# Each engine's clock enters at the leaf pins on the engine side of its clk port.
set clock_nets [expr {$level eq "top" ? [lmap engine $flat_engines {string cat $engine/clk}] : {clk}}]
foreach net $clock_nets {
  set leaves 0
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      puts $handle [arrival_line ENGINE_CLK $pin]
      incr leaves
    }
  }
  if {$leaves == 0} {
    flat_fail "no leaf load on the clock net $net"
  }
}

# Port registers: those fed by a data input and those that drive an output.
set control_ports {clk rst_n scan_en test_mode}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name ni $control_ports && ![string match scan_in* $name]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend data_outputs $port
  }
}
if {$level eq "engine"} {
  foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    puts $handle "PORT_IN [get_full_name [get_cells -of_objects $pin]]"
  }
  foreach cell [get_fanin -to $data_outputs -flat -only_cells -startpoints_only] {
    puts $handle "PORT_OUT [get_full_name $cell]"
  }
}
close $handle
puts "RESULT registers $registers"
puts "RESULT memories $memories"
puts "PROGRESS $registers register and $memories memory clock pins written"

# the timer's own skew figure, for comparison only
foreach side {setup hold} {
  set report [flat_capture "report_clock_skew -$side -digits 4"]
  set value ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*clk\s+(-?[\d.]+)\s*$} $line -> value]} {
      break
    }
  }
  if {$value eq ""} {
    regexp {(-?\d+\.\d+)\s+(?:setup|hold) skew} $report -> value
  }
  if {$value eq ""} {
    puts $report
    flat_fail "report_clock_skew -$side not understood"
  }
  puts "RESULT report_clock_skew_$side $value"
}
puts "DONE $tag"
