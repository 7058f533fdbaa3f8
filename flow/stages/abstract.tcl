# Block views for the level above

source flow/lib/stage.tcl
source flow/stages/corner_spef.tcl
stage_begin abstract
set corner $::env(FLOW_CORNER)
set source $::env(FLOW_ABSTRACT_SOURCE)
# abstract/ for the routed block's views, abstract_plan/ for the planning views
set view_dir $build_dir/[expr {[info exists ::env(FLOW_ABSTRACT_DIR)] ? $::env(FLOW_ABSTRACT_DIR) : "abstract"}]
file mkdir $view_dir

read_kit [list $corner]
read_db $build_dir/$source.odb
read_kit_rc

# Write the views from the functional constraints as written, with the test inputs held
# at 0, since the level above times them in that mode.
unset -nocomplain ::flow_free_inputs

# Leave the clock port undriven while reading the constraints, because
# write_timing_model would add the port's driver to every arc of the view.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {
  set data_names [lmap port [all_inputs -no_clocks] {get_name $port}]
  set data_ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] in $data_names} {
      lappend data_ports $port
    }
  }
  flow_set_driving_cell {*}[lrange $args 0 end-1] $data_ports
}
read_constraints $sdc_func
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# parasitics and clocks of the source stage
set stage_number [lindex [split $source _] 0]
if {$stage_number >= 6} {
  # Read the extraction back at the corner's extreme: extraction alone leaves the timer
  # on no wire at all, so the routed views had no wire delay in them.
  extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
  read_corner_spef $view_dir/$design.spef [list $corner]
} elseif {$source eq "5_grt"} {
  # Route the global-routed source again for its wire delay: on placement estimates the
  # engine's views put its registers 0.7 ns earlier than its routed timing.
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$stage_number >= 5} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "abstract: wrote $view_dir/${design}_$corner.lib from $source"
if {$corner eq "slow"} {
  # Mark every signal routing layer as taken over the whole die, in this session only, so
  # that the LEF obstructs the same layers and area from a placed database as from a
  # routed one, and the level above never routes over the block on a layer the block's
  # own routing takes. With a small box the obstructions ended at the outermost shape: at
  # y = 1,187.14 um in the engine's planning LEF and at 1,189.165 um in its routed one,
  # so sign-off's macros item found the top laid out with a LEF that the routed views
  # did not match.
  set tech [[ord::get_db] getTech]
  set die [[ord::get_db_block] getDieArea]
  set routing 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $min_routing_layer || [$layer getName] eq "Metal1"} {
      set routing 1
    }
    if {$routing} {
      odb::dbObstruction_create [ord::get_db_block] $layer \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    if {[$layer getName] eq $max_routing_layer} {
      set routing 0
    }
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "abstract: wrote $view_dir/$design.lef"
}
