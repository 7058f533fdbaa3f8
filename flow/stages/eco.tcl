# Timing and layout ECO on the routed database, ahead of antenna repair, which then
# mends what the reroute of the touched nets breaks

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/stages/drt_report.tcl
source flow/stages/corner_spef.tcl
stage_begin eco
set ::clock_tree_built 1
load_stage 6_route_eco
# the router's report of this stage, written only when it reroutes
file delete -force $build_dir/reports/6_eco.drc.rpt
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set end_iteration [expr {[info exists route_end_iteration] ? $route_end_iteration : 64}]
# Setup margin of the upsizing. The antenna stage after it costs some, and a wider
# margin did not buy it back: on the engine, 0.03 ns left +0.041 ns after this stage
# and -0.017 ns after the antenna stage, 0.08 ns left +0.082 and -0.050 ns.
set margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0.03}]

# Time the routed wires as sign-off does: extracted, with the capacitance of the slow
# corner at its maximum and of the fast one at its minimum (see read_corner_spef), and
# the constraints read again after the extraction, because the port delays count from
# the registers' mean clock arrival, which the constraints measure when they are read.
# With nominal capacitance and the constraints read first, the engine's extracted
# setup read +0.085 ns where sign-off read -0.144 ns.
extract_in_child $build_dir/6_route_eco.odb $build_dir/6_eco_in.spef
read_corner_spef $build_dir/6_eco_in.spef {slow fast} 0
read_constraints $sdc_func
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# The next drive strength of a kit cell, or "" where the kit has none.
proc next_size {name} {
  if {![regexp {^(sg13g2_.*_)([0-9]+)$} $name match stem size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [[ord::get_db] findMaster $stem$bigger] ne "NULL"} {
      return $stem$bigger
    }
  }
  return ""
}

# Upsize, on each path under the margin, the combinational cell with the largest delay
# that can grow, with the timing updated on the extracted wires after each pass. Only
# sizes change, so that every new net is one the router already knows; repair_timing
# stopped here with RSZ-0074 (a net's global route not found) and, without the
# incremental router, in the router's callback.
# A block that misses by more than eco_max_miss_ns (0.3 ns unless its setup says) needs
# a change to its logic, tree or floorplan rather than sizes: the stage leaves its cells.
set max_miss [expr {[info exists eco_max_miss_ns] ? $eco_max_miss_ns : 0.3}]
set passes 4
if {[sta::worst_slack_cmd max] < -$max_miss * 1e-9} {
  puts "eco: setup misses by more than $max_miss ns, so no cell is upsized"
  set passes 0
}
for {set pass 1} {$pass <= $passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  set sized {}
  foreach path $paths {
    set worst ""
    set worst_delay 0
    set previous 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set delay [expr {$arrival - $previous}]
      set previous $arrival
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]
          || [next_size [[$inst getMaster] getName]] eq ""} {
        continue
      }
      if {$delay > $worst_delay} {
        set worst_delay $delay
        set worst $inst
      }
    }
    if {$worst ne "" && [$worst getName] ni $sized} {
      lappend sized [$worst getName]
      replace_cell [get_cells [$worst getName]] [next_size [[$worst getMaster] getName]]
    }
  }
  puts "eco: setup pass $pass: [llength $paths] paths under $margin ns, [llength $sized] cells upsized"
  if {[llength $sized] == 0} {
    break
  }
}
report_worst_slack -max -digits 3
report_tns -digits 3

# Give a pin that no wire joins inside the block its layer's minimum area, by growing
# it into the block: the engine's unread bank_rsp_valid pin (0.6 by 0.2 um on Metal3)
# broke M3.d, since no wire adds to it.
set tech [[ord::get_db] getTech]
set grown 0
foreach bterm [$block getBTerms] {
  if {[llength [[$bterm getNet] getITerms]] > 0} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set min_area [expr {[$layer getArea] * 1.0e6}]
      set dx [$box getDX]
      set dy [$box getDY]
      if {$min_area <= 0 || $dx * $dy >= $min_area} {
        continue
      }
      # grow the long side by what the area needs, to the manufacturing grid, away
      # from the die edge that the pin touches
      set die [$block getDieArea]
      set grid [$tech getManufacturingGrid]
      if {$dx >= $dy} {
        set grow [expr {int(ceil(($min_area / $dy - $dx) / $grid + 1)) * $grid}]
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {$x1 == [$die xMax]} {set x0 [expr {$x0 - $grow}]} else {set x1 [expr {$x1 + $grow}]}
        set shape [list $x0 [$box yMin] $x1 [$box yMax]]
      } else {
        set grow [expr {int(ceil(($min_area / $dx - $dy) / $grid + 1)) * $grid}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$y1 == [$die yMax]} {set y0 [expr {$y0 - $grow}]} else {set y1 [expr {$y1 + $grow}]}
        set shape [list [$box xMin] $y0 [$box xMax] $y1]
      }
      if {[llength [$bpin getBoxes]] != 1} {
        error "eco: pin [$bterm getName] is under its minimum area and has more than one shape"
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus $status
      odb::dbBox_create $bpin $layer {*}$shape
      puts "eco: pin [$bterm getName] on [$layer getName] grown to $shape for its minimum area"
      incr grown
    }
  }
}

# Reroute the nets of every resized or moved cell, with every other wire kept.
detailed_placement
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
}
set nets [lsort -unique $nets]
puts "eco: $changed cells resized or moved, rerouting [llength $nets] nets"
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {$changed > 0 || $grown > 0} {
  detailed_route -output_drc $build_dir/reports/6_eco.drc.rpt -droute_end_iter $end_iteration
  lassign [drt_report_nets $build_dir/reports/6_eco.drc.rpt] violations violation_nets
  puts "eco: $violations routing violations left"
}
check_antennas -report_file $build_dir/reports/6_eco.antenna.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
report_stage 6_eco
save_stage 6_eco
