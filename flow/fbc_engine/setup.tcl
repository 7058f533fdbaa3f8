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

# floorplan
set core_utilization 0.48

# Hold the die at the size first placed at 48%, so that the top's floorplan stays put
# while the engine RTL settles. The start is then at most 48%.
set fixed_die_side 1343.04
set core_margin 4.2
set pin_layer Metal3
set pin_edge east
# The pins spread over 600 um, because packed into 250 um the wires to them overflowed
# the only horizontal signal layer (Metal3) beside the east edge at global route.
set pin_span 600.0

# routing
set min_routing_layer Metal2
set max_routing_layer Metal4
# Metal3 is the only horizontal signal layer. Global routing overflows it when more
# than about 11% of its tracks are held back, and at 10% setup read 0.47 ns worse.
set grt_adjustments {Metal2 0.5 Metal3 0.05 Metal4 0.15}

# Bound detailed routing, which gains little per pass once a few hundred violations
# are left; what remains is reported.
set route_end_iteration 24

# power grid: rails, straps {layer width pitch offset}, supply pin layers
set pdn_rail_width 0.44
set pdn_straps {{Metal4 1.6 60.0 20.0} {Metal5 2.2 40.0 10.0}}
set pdn_pin_layers {Metal5}

# scan
set scan_chains 2
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_bits {0 1}

# placement
# Spread the cells near the pin edge, where Metal3 overflowed at a density of 0.68.
set place_density 0.60
# Detailed routing at this density left 115 of its 138 violations (Metal2 shorts and
# spacing) between x = 800 and 1000 um and y = 200 and 600 um, west of the pins; pad the
# cells there by one site a side, with a margin around the patch. (A placement blockage
# of 45% there emptied the region instead and cost 0.68 ns after the tree.)
set place_padding_regions {{760 160 1040 640 1}}
set max_placed_utilization 0.70
