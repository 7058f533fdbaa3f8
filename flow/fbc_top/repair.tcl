# Top level fixes after each setup repair

# Take out the strings of rebuffer cells that repair_timing leaves on paths it could
# not mend, as in the engine: one such chain held a configuration path 3 ns late after
# the tree. The cells go by name, because remove_buffers with an empty list would
# strip every buffer in the block.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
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
    lappend chained [$inst getName]
  }
}
puts "eco: [llength $chained] rebuffer cells in chains"
if {[llength $chained] > 0} {
  remove_buffers {*}[get_cells $chained]
  estimate_parasitics [expr {$::stage eq "grt" ? "-global_routing" : "-placement"}]
  repair_setup -sequence sizeup,swap
}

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
