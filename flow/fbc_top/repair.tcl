# Top level fixes after each setup repair

source flow/lib/repair.tcl
remove_rebuffer_chains

# After the tree, buffer each register clock pin whose slew at the slow corner is over
# 150 ps, beside the pin. Sign-off limits clock slew at the registers to 150 ps at the
# typical corner; the second routed top had 44 register clock pins over, up to 398 ps at
# bank_rsp_data[157], which hung on a level-7 branch of the register tree together with
# three leaf buffers and a load cell rather than on a leaf. The slow corner's slew is
# above the typical one's, so the slow corner is the test here. Memories and engines
# keep their clock pins as the tree left them.
if {$::stage eq "cts"} {
  set slow_pins {}
  foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[get_property $pin slew_max] > 0.150} {
      lappend slow_pins $pin
    }
  }
  set clock_buffers 0
  foreach pin $slow_pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location $location -buffer_name clock_pin_$clock_buffers -net_name clock_pin_net_$clock_buffers
    incr clock_buffers
  }
  puts "eco: $clock_buffers register clock pins over 150 ps of slew at the slow corner buffered"
  if {$clock_buffers > 0} {
    estimate_parasitics -placement
  }
}
