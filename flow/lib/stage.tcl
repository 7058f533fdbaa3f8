# Stage loading and saving

source flow/lib/kit.tcl

proc stage_begin {stage} {
  set ::block $::env(FLOW_BLOCK)
  set ::build_dir $::env(FLOW_BUILD_DIR)
  set ::stage $stage
  uplevel #0 source flow/$::block/setup.tcl
  file mkdir $::build_dir/reports
  set_thread_count $::env(FLOW_THREADS)
  puts "$stage: $::block with $::env(FLOW_THREADS) threads"
}

# Read an SDC with object queries that fail when they match nothing, so that a
# constraint which misses its target stops the flow instead of leaving a warning.
proc read_constraints {sdc} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }

  set failed [catch {read_sdc $sdc} message]

  foreach command $commands {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "$sdc: $message"
  }
  puts "$::stage: constraints from $sdc"

  # A block may name inputs that the flow leaves free although the constraints hold them
  # constant; see flow_free_inputs in the block's setup for the reason.
  if {[info exists ::flow_free_inputs]} {
    foreach name $::flow_free_inputs {
      set port [get_ports $name]
      unset_case_analysis $port
      set_false_path -from $port
    }
    puts "$::stage: $::flow_free_inputs left free and untimed in the flow"
  }
}

proc load_stage {name {corners {slow fast}}} {
  read_kit $corners
  read_db $::build_dir/$name.odb
  read_kit_rc
  read_constraints $::sdc_func
  puts "$::stage: loaded $name"
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  puts "$::stage: saved $::build_dir/$name.odb"
}

proc set_flow_dont_use {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# Lay the tracks on the cells' grid, because the kit's own offsets miss it.
proc make_site_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Repair setup in full, or only the worst paths where the block bounds it, because
# paths that miss by nanoseconds need RTL changes and a full repair of them runs
# for hours.
proc repair_setup {args} {
  if {[info exists ::setup_repair_passes]} {
    repair_timing -setup {*}$args -repair_tns $::setup_repair_tns -max_passes $::setup_repair_passes
  } else {
    repair_timing -setup {*}$args
  }
}

# Let hold repair spend setup slack on a block that misses setup anyway, since a hold
# miss is a silicon failure at any clock rate.
proc repair_hold {margin} {
  if {[info exists ::setup_repair_passes]} {
    repair_timing -hold -hold_margin $margin -allow_setup_violations
  } else {
    repair_timing -hold -hold_margin $margin
  }
}
