# Engine partition settings

set design fbc_engine

# sources
set rtl_files [concat \
  rtl/fbc_pkg.sv \
  [lsort [glob -nocomplain rtl/fbc_prototype_pkg.sv]] \
  [lsort [glob -nocomplain rtl/fbc_engine*.sv rtl/fbc_cmac.sv rtl/fbc_divider.sv]] \
  rtl/fbc_clock_gate.sv]
set hard_blocks {}
set sram_macros {}

# constraints
set sdc_func constraints/fbc_engine.func.sdc
set sdc_shift constraints/fbc_engine.shift.sdc

# synthesis
set clock_period_ps 7500
set clock_gate_min_flops 8
# ABC's wire-load model, held at the one its mapped area (about 316,000 um2) selects
set abc_wire_load 50k
# Yosys's memory pass in the generic step. Without it (the default, which keeps register
# names for sign-off's pairing), detailed routing of the engine on this die stalled at
# 1,059 violations behind the pins and around the weight registers (run engine_v2); with
# it, the same settings ended the router's 24 passes at 102 (run engine_t1_route), and
# the first pass's engine, synthesized so, routed clean.
set synth_memory_pass 1

# floorplan
# The die is held at 1,343.04 um (1.80 mm2, a start of about 45.5%), the die on which the
# engine routed clean. At the specification's 58% (die 1,191.84 um) no detailed route
# ended clean: 15 violations at best, in the area of the weight registers (record
# "Engine at 58%").
set core_utilization 0.48
set fixed_die_side 1343.04
set core_margin 4.2
set pin_layer Metal3
set pin_edge east
# The pins spread over 600 um (277 pins at a pitch of 2.1 um, 582 um), the span that the
# top's floorplan rule and the port budgets assume; packed into 250 um the wires to them
# overflowed the only horizontal signal layer (Metal3) beside the east edge at global
# route.
set pin_span 600.0

# routing
set min_routing_layer Metal2
set max_routing_layer Metal4
# Metal3 is the only horizontal signal layer. Global routing overflows it when more
# than about 11% of its tracks are held back, and at 10% setup read 0.47 ns worse.
# With half of Metal2 held back, global routing had no overflow but sent nets and
# clock branches round long detours: a buf_2 then drove 0.553 pF where the placement
# estimate gave 0.137, and the tree stage's database read -1.773 ns setup and
# -0.766 ns hold on the routed estimate before repair. A quarter of Metal2 and 5% of
# Metal4 held back read -0.844 ns and +0.051 ns on the same database, but detailed
# routing then crowded Metal2: 62,381 violations after the first pass and 4,226 after
# the tenth, where the run with half held back had 22,992 and 1,535. With 40% of Metal2
# held back global route ends at -0.125 ns and +0.098 ns hold
# (runs/fbc_engine_rc_calibration.rst).
set grt_adjustments {Metal2 0.4 Metal3 0.05 Metal4 0.05}

# Leave 40% of the antenna ratio spare at global route: with 20%, 75 nets were over the
# ratio after detailed routing (ANT-0002, run 10d), and each later repair round reroutes.
set grt_antenna_margin 40

# Bound detailed routing, which gains little per pass once a few hundred violations
# are left; what remains is reported.
set route_end_iteration 24

# power grid: rails, straps {layer width pitch offset}, supply pin layers
set pdn_rail_width 0.44
set pdn_straps {{Metal4 1.6 60.0 20.0} {Metal5 2.2 40.0 10.0}}
set pdn_pin_layers {Metal5}

# scan
# Leave scan_en and test_mode free in the flow although the functional constraints hold
# them low, so that repair buffers their nets and fixes hold on the shift paths; paths
# from them stay untimed in the flow, and sign-off times each mode as written.
set flow_free_inputs {scan_en test_mode}
set scan_chains 2
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_bits {0 1}

# placement
# Spread the cells near the pin edge, where Metal3 overflowed at a density of 0.68. At
# 0.60 the placer left a band about 200 um wide along the west edge nearly empty and
# crowded the rest; at 0.53 (utilization 0.49 after placement) detailed routing had 4,384
# violations after its fourth pass against 10,760 (runs/fbc_engine_density.rst)
set place_density 0.53
# Detailed routing at this density left 115 of its 138 violations (Metal2 shorts and
# spacing) between x = 800 and 1000 um and y = 200 and 600 um, west of the pins; pad the
# cells there by one site a side, with a margin around the patch. (A placement blockage
# of 45% there emptied the region instead and cost 0.68 ns after the tree.)
# With Yosys's memory pass the router's 24 passes and route_eco left 101 violations, all
# at x = 900 to 1,100 um and y = 150 to 300 um, the padded region's south-east corner
# and the band east of it, where 50 um bins of the routed engine held 72 to 92% cell
# area; the padding reaches there too.
set place_padding_regions {{760 160 1040 640 1} {880 100 1120 330 1}}
set max_placed_utilization 0.70
# Pad the clock gates by two sites a side in placement, the tree and global route
# (flow/stages/padding.tcl). On engine_v4 the router's passes left 12 shorts and 2
# spacing violations at five places, three of them among the clock gates, where 15 of
# the 97 gates stood in one 50 um bin packed to about 100% and the shorts joined their
# test-enable nets and a leaf clock net (record "Both levels laid out on the current
# RTL").
set place_padding_masters {sg13g2_slgcp_1 2}

# Parasitic estimates. On the routed engine of an earlier run, the wire capacitance that
# sign-off's extraction gave 936 sampled signal nets was 1.23 times the placement
# estimate (flow/stages/rc_compare.tcl; runs/fbc_engine_rc_calibration.rst), and setup
# read -0.679 ns extracted against -0.066 ns estimated at global route. The kit's layer
# resistances are 3 to 5 times the sheet resistance over the minimum width that the
# technology LEF gives (Metal2 2.54 against 0.515 ohm/um), and its vias 2 ohms against
# the LEF's 20, so global-route estimates sent repair to the long wires and the
# extraction found the loaded cells instead. The engine's estimates therefore take the
# kit's capacitances 1.2 times, the LEF's resistance per um of minimum-width wire, and
# 20 ohms a cut for Via1 to Via4. This procedure replaces the kit's for this block only.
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
  puts "kit: engine RC: capacitances times $::flow_wire_cap_scale, LEF wire resistance, Via1 to Via4 at $::flow_via_resistance_kohm kohm"
}

# Repair slew in the flow to 1.0 ns at the slow corner, against the kit's 2.5 ns, and
# setup with 0.1 ns to spare at global route: the routed engine's worst paths ran
# through cells with 1 to 2 ns of slew on long wires.
set flow_max_transition_ns 1.0
set grt_setup_margin 0.1
