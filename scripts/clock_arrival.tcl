# Clock arrival by unit

# Run from the checkout on one stage of the top, as the flow loads it:
#   ARRIVAL_STAGE=5_grt openroad -no_init -exit scripts/clock_arrival.tcl
# ARRIVAL_GLOBAL_ROUTE=1 routes a tree stage globally first (about 15 minutes).
# FLOW_BLOCK_VIEWS picks the engine views (abstract_plan, as the stages up to detailed
# routing read them, unless set). The table goes to build/fbc_top/reports/STAGE.arrival.txt.
foreach {name value} {FLOW_BLOCK fbc_top FLOW_BUILD_DIR build/fbc_top FLOW_THREADS 4 FLOW_BLOCK_VIEWS abstract_plan} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
if {![info exists ::env(ARRIVAL_STAGE)]} {
  puts "clock_arrival: FAIL ARRIVAL_STAGE is not set"
  exit 1
}
set source_stage $::env(ARRIVAL_STAGE)
if {![file exists $::env(FLOW_BUILD_DIR)/$source_stage.odb]} {
  puts "clock_arrival: FAIL no $::env(FLOW_BUILD_DIR)/$source_stage.odb"
  exit 1
}

source flow/lib/stage.tcl
stage_begin clock_arrival
set ::clock_tree_built 1
load_stage $source_stage
set_propagated_clock [all_clocks]

# Take wire parasitics from the global route where the stage has one. With
# ARRIVAL_GLOBAL_ROUTE set, a tree stage is routed here as the global-route stage
# routes it, without that stage's repairs, so that two trees compare on routed wires.
if {[info exists ::env(ARRIVAL_GLOBAL_ROUTE)] && $::env(ARRIVAL_GLOBAL_ROUTE)} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations $grt_congestion_iterations
  estimate_parasitics -global_routing
  set parasitics "its own global route"
  append source_stage _route
} elseif {[string match 5_grt* $source_stage] || [string match 6_* $source_stage]} {
  estimate_parasitics -global_routing
  set parasitics global_routing
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "clock_arrival: $source_stage with parasitics from $parasitics"
sta::worst_slack_cmd max

set block [ord::get_db_block]
set units {u_rx_analysis u_ref_analysis u_synthesis u_scheduler u_crossbar}

# late rising arrival at the slow corner, the worst of the loaded scenes
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    lappend ::unclocked [get_full_name $pin]
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

proc unit_of {name units} {
  set first [lindex [split $name .] 0]
  return [expr {$first in $units ? $first : "top level"}]
}

# register, memory and engine clock pins
set arrivals [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  set arrival [late_arrival $pin]
  if {$arrival ne ""} {
    dict lappend arrivals [unit_of [$inst getName] $units] $arrival
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![regexp {^(clk|[AB]_CLK)$} $name]} {
      continue
    }
    set unit [expr {$name eq "clk" ? "engine clk pins" : "SRAM clock pins"}]
    set arrival [late_arrival [get_pins [$inst getName]/$name]]
    if {$arrival ne ""} {
      dict lappend arrivals $unit $arrival
    }
  }
}

# engine insertion from the view the session read
set view [kit_block_view fbc_engine lib slow]
set handle [open $view]
set text [read $handle]
close $handle
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    puts "clock_arrival: FAIL no ${kind}_clock_tree_path arc in $view"
    exit 1
  }
  set view_insertion($kind) $value
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# table
set report $::build_dir/reports/$source_stage.arrival.txt
set handle [open $report w]
set lines {}
lappend lines [format "%-24s %9s %8s %8s %8s" Unit Pins "Min, ns" "Mean, ns" "Max, ns"]
set top_values {}
foreach unit [concat [list "top level"] $units [list "SRAM clock pins" "engine clk pins"]] {
  if {![dict exists $arrivals $unit]} {
    puts "clock_arrival: FAIL no clock pins in $unit"
    exit 1
  }
  lassign [statistics [dict get $arrivals $unit]] count low mean high
  lappend lines [format "%-24s %9d %8.3f %8.3f %8.3f" $unit $count $low $mean $high]
  if {$unit ni {"SRAM clock pins" "engine clk pins"}} {
    lappend top_values {*}[dict get $arrivals $unit]
  }
  set unit_mean($unit) $mean
}
lassign [statistics [dict get $arrivals "engine clk pins"]] count pin_low pin_mean pin_high
lappend lines [format "%-24s %9s %8.3f %8.3f %8.3f" "engine registers (view)" "" \
  [expr {$pin_low + $view_insertion(min)}] [expr {$pin_mean + $view_insertion(max)}] [expr {$pin_high + $view_insertion(max)}]]
lassign [statistics $top_values] count low mean high
lappend lines [format "%-24s %9d %8.3f %8.3f %8.3f" "all top registers" $count $low $mean $high]
set engine_mean [expr {$pin_mean + $view_insertion(max)}]
set within 0
foreach value $top_values {
  if {abs($value - $engine_mean) <= 0.25} {
    incr within
  }
}
lappend lines [format "top registers within 0.25 ns of the engine registers' mean: %d of %d" $within [llength $top_values]]
lappend lines ""
lappend lines [format "engine view %s: clock tree path %.3f ns min, %.3f ns max" $view $view_insertion(min) $view_insertion(max)]
lappend lines [format "top registers' mean minus engine registers' mean (view max): %+.3f ns" \
  [expr {$mean - $pin_mean - $view_insertion(max)}]]

# Time the design with the constraints as written (test_mode at 0, as sign-off does),
# then with test_mode free, as the flow's stages time it and report it.
proc slack_lines {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set lines {}
  lappend lines [format "%s: setup WNS %.3f ns, TNS %.2f ns (slow)" $label \
    [expr {1e9 * [sta::worst_slack_scene $slow max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
  foreach {corner scene} [list fast $fast slow $slow] {
    lappend lines [format "%s: hold WNS %.3f ns, TNS %.2f ns (%s)" $label \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}] $corner]
  }
  return $lines
}
lappend lines {*}[slack_lines "test_mode 0"]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $::build_dir/reports/$source_stage.arrival_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 \
  > $::build_dir/reports/$source_stage.arrival_hold.txt
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
lappend lines {*}[slack_lines "test_mode free"]

# Count the buffers and inverters that the clock passes, from the clock port through
# buffers and clock gates.
set nets [list [[$block findBTerm clk] getNet]]
set seen [dict create]
set clock_buffers 0
set clock_gates 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      incr clock_buffers
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set output $term
        }
      }
    } elseif {[string match sg13g2_*gcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr clock_gates
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}
lappend lines "clock buffers and inverters $clock_buffers, clock gates $clock_gates"

if {[llength $unclocked] > 0} {
  lappend lines "FAIL [llength $unclocked] clock pins without a clock: [lrange $unclocked 0 9]"
}

foreach line $lines {
  puts $handle $line
  puts "clock_arrival: $line"
}
close $handle
puts "clock_arrival: written $report"
if {[llength $unclocked] > 0} {
  exit 1
}
