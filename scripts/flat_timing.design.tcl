# Two-level design for timing and power

source flow/lib/kit.tcl

set flat_engines {u_engine0 u_engine1 u_engine2 u_engine3}
set flat_memories {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc flat_fail {message} {
  puts "FAIL $message"
  exit 1
}

proc flat_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
  set path $::env($name)
  if {![file readable $path] || [file size $path] == 0} {
    flat_fail "$name: $path is missing or empty"
  }
  return $path
}

proc flat_read_libraries {corner {engine_view ""}} {
  read_liberty [kit_cell_liberty $corner]
  foreach macro $::flat_memories {
    read_liberty [kit_sram_liberty $macro $corner]
  }
  if {$engine_view ne ""} {
    read_liberty $engine_view
  }
  puts "PROGRESS libraries of corner $corner read"
}

# Link, and stop on a port that an instance names but its module or cell lacks.
proc flat_link {top} {
  sta::redirect_string_begin
  set failed [catch {link_design -no_black_boxes $top} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    flat_fail "link: $message"
  }
  set mismatches 0
  foreach line [split $report "\n"] {
    if {$line eq ""} {
      continue
    }
    puts $line
    if {[regexp {port \S+ not found} $line]} {
      incr mismatches
    }
  }
  if {$mismatches > 0} {
    flat_fail "link: $mismatches instance ports not found in their modules or cells"
  }
}

# Link the top with the engine netlist as a module under every engine instance, and
# stop on any instance that found neither a module nor a Liberty cell.
proc flat_link_two_levels {top_netlist engine_netlist} {
  read_verilog $engine_netlist
  read_verilog $top_netlist
  flat_link fbc_top
  foreach engine $::flat_engines {
    set cell [get_cells -quiet $engine]
    if {[llength $cell] != 1} {
      flat_fail "link: no instance $engine"
    }
    if {[get_property $cell ref_name] ne "fbc_engine" || ![get_property $cell is_hierarchical]} {
      flat_fail "link: $engine is not the fbc_engine module"
    }
    set inside [llength [get_cells $engine/*]]
    if {$inside < 1000} {
      flat_fail "link: $engine holds only $inside cells"
    }
    puts "PROGRESS linked $engine with $inside cells at its first level"
  }
  flat_check_leaf_cells
}

# Link the top alone, with the engine as its Liberty view.
proc flat_link_top_on_views {top_netlist} {
  read_verilog $top_netlist
  flat_link fbc_top
  foreach engine $::flat_engines {
    set cell [get_cells -quiet $engine]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "fbc_engine" || [get_property $cell is_hierarchical]} {
      flat_fail "link: $engine is not an instance of the fbc_engine view"
    }
  }
  flat_check_leaf_cells
}

proc flat_check_leaf_cells {} {
  set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
  set unlinked 0
  foreach cell $leaves {
    if {[get_property $cell liberty_cell] eq ""} {
      incr unlinked
      if {$unlinked <= 5} {
        puts "unlinked: [get_full_name $cell] ([get_property $cell ref_name])"
      }
    }
  }
  if {$unlinked > 0} {
    flat_fail "link: $unlinked leaf instances have no Liberty cell"
  }
  set memories [llength [get_cells -hierarchical -filter "is_memory == 1" *]]
  puts "PROGRESS [llength $leaves] leaf instances linked, $memories of them memories"
  if {$memories != 11} {
    flat_fail "link: $memories memories, expected 11"
  }
}

# Read the top's parasitics and the engine's under each instance, then count the drivers
# left without parasitics against the bound.
proc flat_read_parasitics {top_spef engine_spef bound} {
  read_spef $top_spef
  puts "PROGRESS parasitics of the top read from $top_spef"
  if {$engine_spef ne ""} {
    foreach engine $::flat_engines {
      read_spef -path $engine $engine_spef
      puts "PROGRESS parasitics of $engine read from $engine_spef"
    }
  }
  flat_check_annotation $bound
}

proc flat_capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Drivers that reach no load (the tree's dummy loads, unused inputs) need no parasitics.
proc flat_driver_loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports -quiet $name]
    if {[llength $pin] != 1} {
      return 1
    }
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $load is_hierarchical]} {
      return 1
    }
  }
  return [expr {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}]
}

proc flat_check_annotation {bound} {
  set report [flat_capture {report_parasitic_annotation -report_unannotated}]
  set counts {}
  set kind ""
  set unloaded 0
  set missing {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
    } elseif {[regexp {^  (\S+)$} $line -> load] && $kind eq "partially unannotated"} {
      continue
    } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
      if {$kind eq "unannotated" && ![flat_driver_loaded $name]} {
        incr unloaded
      } else {
        lappend missing "$kind $name"
      }
    } elseif {[string trim $line] ne ""} {
      puts $report
      flat_fail "parasitics: line of report_parasitic_annotation not understood: '$line'"
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    flat_fail "parasitics: report_parasitic_annotation not understood"
  }
  set listed [expr {[llength $missing] + $unloaded}]
  set found [expr {[dict get $counts unannotated] + [dict get $counts "partially unannotated"]}]
  if {$listed != $found} {
    flat_fail "parasitics: report_parasitic_annotation counts $found drivers but lists $listed"
  }
  foreach entry [lrange $missing 0 9] {
    puts "annotation: $entry"
  }
  puts "RESULT unannotated_drivers [dict get $counts unannotated]"
  puts "RESULT missing_parasitics [llength $missing]"
  puts "RESULT unloaded_unannotated_drivers $unloaded"
  puts "RESULT partially_annotated_drivers [dict get $counts "partially unannotated"]"
  puts "RESULT unannotated_bound $bound"
  if {[llength $missing] > $bound} {
    flat_fail "parasitics: [llength $missing] loaded drivers unannotated or partially annotated, above the bound of $bound"
  }
  puts "PROGRESS parasitics: [llength $missing] loaded drivers without full parasitics (bound $bound), $unloaded unloaded drivers without"
}

# Read a mode's constraints with the tree built, so clocks are propagated and the port
# budgets take their reference pins.
proc flat_read_constraints {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/fbc_top.$mode.sdc
  set_propagated_clock [all_clocks]
  puts "PROGRESS constraints of mode $mode read"
}
