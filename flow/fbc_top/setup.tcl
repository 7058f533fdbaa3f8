# Top level settings

set design fbc_top

# sources: the engine's files are read too, so the black box elaborates
set rtl_files [list rtl/fbc_pkg.sv]
foreach file [lsort [glob -nocomplain rtl/fbc_*pkg.sv]] {
  if {$file ni $rtl_files} {
    lappend rtl_files $file
  }
}
foreach file [lsort [glob rtl/fbc_*.sv]] {
  if {$file ni $rtl_files} {
    lappend rtl_files $file
  }
}
set hard_blocks {fbc_engine}
set sram_macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# constraints
set sdc_func constraints/fbc_top.func.sdc
set sdc_shift constraints/fbc_top.shift.sdc

# synthesis
set clock_period_ps 7500
set clock_gate_min_flops 8
# ABC's wire-load model, held at the one its mapped area (about 561,000 um2) selects
set abc_wire_load 100k

# The stages up to the antenna stage read the engine's planning views (make sets
# FLOW_BLOCK_VIEWS to abstract_plan for them); the eco and finish stages read the routed
# views.
if {[info commands kit_block_view] ne "" && [info exists ::env(FLOW_BLOCK_VIEWS)]
    && $::env(FLOW_BLOCK_VIEWS) ne "abstract"} {
  proc kit_block_view {block kind {corner ""}} {
    set folder build/$block/$::env(FLOW_BLOCK_VIEWS)
    if {$kind eq "lef"} {
      return $folder/$block.lef
    }
    return $folder/${block}_$corner.lib
  }
  puts "setup: engine views from build/fbc_engine/$::env(FLOW_BLOCK_VIEWS)"
}

# Read the placeholder engine views until the placed engine's abstract exists.
# The placeholder has the engine's outline, pins and supply straps, and rough port timing.
if {[info commands kit_block_view] ne "" && ![file exists [kit_block_view fbc_engine lef]]} {
  proc kit_block_view {block kind {corner ""}} {
    if {$kind eq "lef"} {
      return build/fbc_top/placeholder/$block.lef
    }
    return build/fbc_top/placeholder/${block}_$corner.lib
  }
  puts "setup: placeholder views for the engine"
}

# floorplan: heights south to north, widths west to east, in um
set die_aspect 1.6
set die_margin 20.0
set north_strip_height 180.0
set south_strip_height 360.0
set strip_gap 10.0
set engine_channel 30.0
set engine_gap 20.0
# The bank pin channels and the centre band were 80 and 360 um. The trial global route
# of that floorplan overflowed 4,808 times, in the centre band and at the mouths of the
# bank channels (runs/fbc_top_route_floorplan.rst); at 120 and 480 um with the density
# below, 364 overflows were left, at the mouths of the two inner channels.
set bank_channel 160.0
set bank_gap 10.0
set spine_end_gap 10.0
set centre_band_height 480.0
set delay_line_gap 20.0
set macro_halo 5.0
set row_min_width 20.0
set routing_strip_width 200.0
set core_margin $die_margin

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_min_distance 1.0

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_congestion_iterations 12

# Bound detailed routing, which leaves the spine's overflow unsolved however long it runs.
set route_end_iteration 24

# power grid: rails, straps {layer width pitch offset}, supply pin layers
set pdn_rail_width 0.44
set pdn_straps {{TopMetal1 2.2 75.6 13.6} {TopMetal2 2.2 75.6 13.6}}
set pdn_sram_straps {Metal5 1.2 10.0 2.0}
set pdn_pin_layers {TopMetal2}

# scan: the top's four chains run on bits 11 to 8, behind the engines' eight bits
set scan_chains 4
set scan_top_bits {8 9 10 11}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_avoid_at_end {u_reset_sync.stages?0?*}

# The flow leaves scan_en free, unlike the functional constraints that hold it at 0: a
# constant net is never buffered, and the unbuffered enable of 11,876 flops stalls global
# routing. Free, it gets a buffer tree from repair_design, and hold repair sees the
# scan paths from each flop to the next, which shift mode needs. Paths from scan_en are
# not timed in the flow (false path), because it is constant in func and shift, where
# sign-off times the design with the constraints as written.
set flow_free_inputs {scan_en}

# Parasitic estimates. The top routed around the engine of 1,343.04 um with the reply
# queue's copies (run top_v9) read -0.890 ns setup on the global-route estimate and
# -2.420 ns at the eco stage on its extraction, 154 of 180 failing endpoints on the
# receive filterbank's accumulators, whose paths ran through size-1 cells driving up to
# 0.155 pF. The engine met the same gap on the kit's layer RC (runs/fbc_engine_rc_calibration.rst),
# so the top takes the engine's estimates: the kit's capacitances 1.2 times, the LEF's
# resistance per um of minimum-width wire, and 20 ohms a cut for Via1 to Via4.
set flow_wire_cap_scale 1.2
set flow_via_resistance_kohm 0.020
# kohm per um: sheet resistance over minimum width (technology LEF)
set flow_layer_resistance {Metal1 0.000844 Metal2 0.000515 Metal3 0.000515 Metal4 0.000515 Metal5 0.000515}
set flow_wire_resistance 0.000515
proc read_kit_rc {} {
  set handle [open $::kit_platform/setRC.tcl]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance [dict get $::flow_layer_resistance $layer] \
        -capacitance [expr {$c * $::flow_wire_cap_scale}]
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
      set_wire_rc $kind -resistance $::flow_wire_resistance -capacitance [expr {$c * $::flow_wire_cap_scale}]
    } elseif {[regexp {^set_layer_rc -via (Via[1-4]) -resistance} $line -> via]} {
      set_layer_rc -via $via -resistance $::flow_via_resistance_kohm
    } elseif {[regexp {^set_layer_rc } $line]} {
      eval $line
    } elseif {[regexp {^\s*(#.*)?$} $line]} {
      continue
    } else {
      error "read_kit_rc: unparsed line in setRC.tcl: $line"
    }
  }
  puts "kit: top RC: capacitances times $::flow_wire_cap_scale, LEF wire resistance, Via1 to Via4 at $::flow_via_resistance_kohm kohm"
}

# placement
# At 0.35 the filterbanks spread past the room on their side of the bank stack, and
# their nets went round the bank memories, which no net crosses north to south: run
# top_v9's worst setup path ran below and above bank 0's coefficient memory several
# times. At 0.5 the trial global route of run top_v11a had no overflow (Metal2 24.74%,
# Metal3 30.52%). The overflow once seen at 0.55 was on bank channels of 80 um and a
# centre band of 360 um.
set place_density 0.5
# The legalizer's reach in um, x and y: the whole die. Port and repair buffers land
# between memories and engines, beyond the nearest free row at the default reach (500
# sites and 100 rows, 240 and 378 um); in run top_v10 four wire buffers from setup repair
# at global route found no site there (DPL-0036).
set detail_place_max_displacement {4000 1500}

# eco
# Delay a clock gate whose registers arrive more than 0.45 ns before the mean, against
# the top's port skew limit of 0.5 ns at the engine boundary.
set eco_port_skew_ns 0.45
