# Clock tree

source flow/lib/stage.tcl
source flow/lib/report.tcl
stage_begin cts
load_stage 4_place
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source flow/$block/clock.tcl

# build the tree
estimate_parasitics -placement
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]
if {[info exists clock_max_wire_length]} {
  repair_clock_nets -max_wire_length $clock_max_wire_length
} else {
  repair_clock_nets
}
detailed_placement

# Read the constraints again on the built tree, so that the port budgets count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# repair against the tree
repair_setup

# block fixes after each setup repair
if {[file exists flow/$block/repair.tcl]} {
  source flow/$block/repair.tcl
}
repair_hold $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/5_cts.skew.txt
report_stage 5_cts
save_stage 5_cts
