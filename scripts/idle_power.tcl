# Power of fbc_top over one activity window

source scripts/flat_timing.design.tcl

set corner $::env(POWER_CORNER)
set window $::env(POWER_WINDOW)
puts "PROGRESS session $window at corner $corner"

# design, parasitics and constraints
flat_read_libraries $corner
flat_link_two_levels [flat_input POWER_TOP_NETLIST] [flat_input POWER_ENGINE_NETLIST]
flat_read_parasitics [flat_input POWER_TOP_SPEF] [flat_input POWER_ENGINE_SPEF] $::env(POWER_BOUND)
flat_read_constraints func

# activity
read_saif -scope fbc_top [flat_input POWER_SAIF]
set report [flat_capture {report_activity_annotation}]
foreach line [split [string trim $report] "\n"] {
  if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> origin count]} {
    puts "RESULT activity_$origin $count"
  } else {
    flat_fail "report_activity_annotation line not understood: '$line'"
  }
}
puts "PROGRESS activity read"

# power by group
set report [flat_capture {report_power -digits 6}]
set groups {}
foreach line [split $report "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [regexp {^-+$} [lindex $words 0]]} {
    continue
  }
  if {[lindex $words 0] eq "Group" || [lindex $words 0] eq "Power" || [regexp {^[\d.]+%$} [lindex $words 0]]} {
    continue
  }
  if {[llength $words] == 6 && [regexp {^[\d.]+%$} [lindex $words 5]]} {
    lassign $words group internal switching leakage total
    puts "RESULT power_[string tolower $group] $internal $switching $leakage $total"
    lappend groups $group
    continue
  }
  flat_fail "report_power line not understood: '$line'"
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {$group ni $groups} {
    flat_fail "report_power has no $group row"
  }
}

# power of each engine and the top's own cells
foreach engine $flat_engines {
  set cells [get_cells $engine/*]
  set total 0.0
  foreach line [split [flat_capture {report_power -instances $cells -digits 9}] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 5 && [string is double -strict [lindex $words 3]]} {
      set total [expr {$total + [lindex $words 3]}]
    }
  }
  puts "RESULT engine_power_$engine $total"
}
puts "DONE $window"
