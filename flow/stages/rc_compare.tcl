# Compare the flow's wire capacitance estimate with an extracted SPEF on a routed block.
#
#   FLOW_BLOCK=fbc_engine FLOW_BUILD_DIR=build/fbc_engine FLOW_THREADS=4 \
#   RC_ODB=build/fbc_engine/6_final.odb RC_SPEF=build/fbc_engine/6_final.spef \
#   openroad -no_init -no_splash -exit flow/stages/rc_compare.tcl
#
# Every 50th signal net with a plain name is sampled. The script prints the slow-corner
# WNS on the placement estimate and on the SPEF, and the ratio of the sampled nets'
# extracted wire capacitance to their estimated one; it stops on a net whose wire
# capacitance it cannot read. The estimate is the block's own (read_kit_rc), so on a
# block that scales the kit's capacitances the ratio is read against the scaled figure.

source flow/lib/stage.tcl
stage_begin rc_compare
read_kit {slow}
read_db $::env(RC_ODB)
read_kit_rc
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set nets {}
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  incr count
  if {$count % 50 == 0 && [regexp {^[A-Za-z0-9_]+$} [$net getName]]} {
    lappend nets [$net getName]
  }
}
puts "rc_compare: [llength $nets] nets sampled of $count"

proc wire_caps {nets} {
  set caps {}
  foreach name $nets {
    sta::redirect_string_begin
    report_net -digits 5 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance:\s*([0-9.eE+-]+)} $text -> cap]} {
      error "rc_compare: no wire capacitance read for $name"
    }
    dict set caps $name $cap
  }
  return $caps
}

estimate_parasitics -placement
set estimated_wns [sta::worst_slack_scene [sta::find_scene slow] max]
set estimated [wire_caps $nets]
read_spef $::env(RC_SPEF)
set extracted_wns [sta::worst_slack_scene [sta::find_scene slow] max]
set extracted [wire_caps $nets]

set sum_estimated 0.0
set sum_extracted 0.0
dict for {name cap} $estimated {
  set sum_estimated [expr {$sum_estimated + $cap}]
  set sum_extracted [expr {$sum_extracted + [dict get $extracted $name]}]
}
if {$sum_estimated <= 0.0} {
  error "rc_compare: no estimated wire capacitance"
}
puts [format "rc_compare: setup WNS %.3f ns on the placement estimate, %.3f ns on the SPEF" \
  [expr {1e9 * $estimated_wns}] [expr {1e9 * $extracted_wns}]]
puts [format "rc_compare: wire capacitance %.4f pF estimated, %.4f pF extracted, ratio %.3f" \
  $sum_estimated $sum_extracted [expr {$sum_extracted / $sum_estimated}]]
