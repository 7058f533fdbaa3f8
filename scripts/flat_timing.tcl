# Flat timing of fbc_top across the engine boundary

source scripts/flat_timing.design.tcl

set view $::env(FLAT_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set bound $::env(FLAT_BOUND)
set tag $view.$mode.$corner
puts "PROGRESS session $tag"

# design and parasitics
if {$view eq "flat"} {
  flat_read_libraries $corner
  flat_link_two_levels [flat_input FLAT_TOP_NETLIST] [flat_input FLAT_ENGINE_NETLIST]
  flat_read_parasitics [flat_input FLAT_TOP_SPEF] [flat_input FLAT_ENGINE_SPEF] $bound
} elseif {$view eq "view"} {
  flat_read_libraries $corner [flat_input FLAT_ENGINE_VIEW]
  flat_link_top_on_views [flat_input FLAT_TOP_NETLIST]
  flat_read_parasitics [flat_input FLAT_TOP_SPEF] "" $bound
} else {
  flat_fail "FLAT_VIEW is $view, not flat or view"
}

set sta_recovery_removal_checks_enabled 1
flat_read_constraints $mode

# whole design
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts "RESULT wns_$side $worst"
  puts "RESULT tns_$side $total"
  report_checks -path_delay $side -group_path_count 5 -format json > $out/$tag.all.$side.json
  report_checks -path_delay $side -fields {slew capacitance fanout} -digits 3 > $out/$tag.all.$side.txt
}
puts "PROGRESS whole-design slack reported"

# Paths into each engine end at its registers, or at its view's pins; paths out of it
# start at its registers, or at its view's clock pin.
foreach engine $flat_engines {
  set inputs {}
  foreach pin [get_pins -filter "direction == input" $engine/*] {
    if {[get_full_name $pin] ne "$engine/clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -filter "direction == output" $engine/*]
  puts "RESULT pins_$engine [llength $inputs] [llength $outputs]"
  foreach side {max min} {
    if {$view eq "flat"} {
      report_checks -path_delay $side -through $inputs -group_path_count 5 -format json > $out/$tag.$engine.in.$side.json
    } else {
      report_checks -path_delay $side -to $inputs -group_path_count 5 -format json > $out/$tag.$engine.in.$side.json
    }
    report_checks -path_delay $side -through $outputs -group_path_count 5 -format json > $out/$tag.$engine.out.$side.json
  }
  puts "PROGRESS boundary paths of $engine reported"
}

report_checks -path_delay max -through [get_pins -filter "direction == input" u_engine0/*] -digits 3 > $out/$tag.u_engine0.in.max.txt
puts "DONE $tag"
