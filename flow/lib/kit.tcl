# Kit views and corners

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set kit_sram_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc kit_cell_liberty {corner} {
  return $::kit_platform/lib/sg13g2_stdcell_[dict get $::kit_corner_names $corner].lib
}

proc kit_sram_liberty {macro corner} {
  return $::kit_sram_dir/lib/${macro}_[dict get $::kit_sram_corner_names $corner].lib
}

proc kit_block_view {block kind {corner ""}} {
  if {$kind eq "lef"} {
    return build/$block/abstract/$block.lef
  }
  return build/$block/abstract/${block}_$corner.lib
}

# Read the technology, cells, memories and hardened blocks, one scene per corner.
proc read_kit {corners} {
  read_lef $::kit_platform/lef/sg13g2_tech.lef
  read_lef $::kit_platform/lef/sg13g2_stdcell.lef
  foreach macro $::sram_macros {
    read_lef $::kit_sram_dir/lef/$macro.lef
  }
  foreach block $::hard_blocks {
    read_lef [kit_block_view $block lef]
  }

  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [kit_cell_liberty $corner]
    foreach macro $::sram_macros {
      read_liberty -corner $corner [kit_sram_liberty $macro $corner]
    }
    foreach block $::hard_blocks {
      read_liberty -corner $corner [kit_block_view $block lib $corner]
    }
  }
  puts "kit: [llength $corners] corners ($corners), [llength $::sram_macros] memories, [llength $::hard_blocks] hardened blocks"
}

proc read_kit_rc {} {
  source $::kit_platform/setRC.tcl
}
