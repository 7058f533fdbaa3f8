# Flow checks on a placed block

source flow/lib/stage.tcl
stage_begin check
set source $::env(FLOW_CHECK_SOURCE)
set mode $::env(FLOW_CHECK_MODE)
read_kit {slow fast}
read_db $build_dir/$source.odb
read_kit_rc
set failures 0

proc check_fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

# constraints of the mode, as written: the stages leave flow_free_inputs free
unset -nocomplain ::flow_free_inputs
set sdc [set sdc_$mode]
if {[catch {read_constraints $sdc} message]} {
  check_fail $message
}
estimate_parasitics -placement

# Look for unconstrained endpoints and ports without delays. check_setup returns
# 1 when it finds none, and prints a warning for each kind that it finds.
set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock -multiple_clock -loops -generated_clocks]
if {!$clean} {
  report_checks -unconstrained -format end -group_path_count 20
  check_fail "check_setup finds unconstrained endpoints, ports without delays or loops"
} else {
  puts "check: check_setup is clean"
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    check_fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    check_fail "macro [$inst getName] lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    check_fail "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check_fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "check: $macros macros checked"

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      }
    }
  }
}
if {$open_supplies > 0} {
  check_fail "$open_supplies supply pins are not on a supply net"
} else {
  puts "check: every supply pin is on its supply net"
}
foreach net [list VDD VSS] {
  if {[catch {check_power_grid -net $net} message]} {
    check_fail "grid of $net: $message"
  }
}

if {$failures > 0} {
  error "check: $failures failures in $source, mode $mode"
}
puts "check: $source passes in mode $mode"
