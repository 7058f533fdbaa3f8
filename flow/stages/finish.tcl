# Final views

source flow/lib/stage.tcl
source flow/lib/report.tcl
stage_begin finish
set ::clock_tree_built 1
load_stage 6_antenna

# write the layout before extraction, which drops the router's patches
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# extracted timing
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Read the SPEF back for the report. Extraction alone left the timer on no wire at all
# (setup +1.080 ns on the engine against -0.710 ns with the SPEF read).
read_spef $build_dir/6_final.spef
report_stage 6_final
