# Final views

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/stages/corner_spef.tcl
stage_begin finish
set ::clock_tree_built 1
load_stage 6_eco

# write the layout before extraction, which drops the router's patches
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extracted timing: 6_final.spef at nominal capacitance for hand-off, and read back for
# the report at each corner's extreme, as sign-off reads it, with the constraints read
# again for the port delays (see the eco stage). Extraction alone left the timer on no
# wire at all (setup +1.080 ns on the engine against -0.710 ns with the SPEF read).
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
read_corner_spef $build_dir/6_final.spef {slow fast}
read_constraints $sdc_func
report_stage 6_final
