# Stage reports

proc cell_summary {} {
  set cells 0
  set buffers 0
  set area 0.0
  set flops 0
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    set name [$master getName]
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[string match sg13g2_buf_* $name]} {
      incr buffers
    }
    if {[string match sg13g2_*df* $name]} {
      incr flops
    }
    if {[string match sg13g2_*gcp_* $name]} {
      incr gates
    }
  }
  return [dict create cells $cells buffers $buffers area $area flops $flops clock_gates $gates]
}

proc core_utilization {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  return [expr {[dict get [cell_summary] area] / $core_area}]
}

# Write the stage's timing and size figures, one "key value" per line, and print them.
proc report_stage {name} {
  set report $::build_dir/reports/$name
  set summary [cell_summary]

  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set setup_wns [expr {1e9 * [sta::worst_slack_scene $slow max]}]
  set setup_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]
  set hold_wns [expr {1e9 * [sta::worst_slack_scene $fast min]}]
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $report.setup.txt
  report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $report.setup_ends.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $report.hold.txt
  report_design_area > $report.area.txt

  set figures [dict create \
    stage $name \
    setup_wns_ns [format %.3f $setup_wns] \
    setup_tns_ns [format %.2f $setup_tns] \
    hold_wns_ns [format %.3f $hold_wns] \
    cells [dict get $summary cells] \
    buffers [dict get $summary buffers] \
    flops [dict get $summary flops] \
    clock_gates [dict get $summary clock_gates] \
    cell_area_um2 [format %.0f [dict get $summary area]] \
    utilization [format %.3f [core_utilization]]]
  set handle [open $report.figures w]
  dict for {key value} $figures {
    puts $handle "$key $value"
    puts "$::stage: $key $value"
  }
  close $handle
}
