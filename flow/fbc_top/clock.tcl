# Top level clock tree

# Keep leaf clusters at 8 sinks for the Liberty fanout limit, and repeat the root every
# 100 um across the 4.5 mm die. The tree builder takes each engine's insertion delay
# from its timing view, so the engine registers line up with the crossbar registers.
set cts_args {
  -sink_clustering_enable
  -sink_clustering_size 8
  -sink_clustering_max_diameter 50
  -macro_clustering_size 4
  -distance_between_buffers 100
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -root_buf sg13g2_buf_16
  -apply_ndr none
  -balance_levels
}

# Repair hold with 80 ps to spare, because the engine views that the tree is built on come
# from the engine's tree stage and can differ from the routed views by tens of ps.
set hold_margin 0.08

# The clock gates' test enable, test_mode, is constant in the functional constraints,
# and a constant net is never buffered: sign-off read 10.97 ns of slew at the gates'
# SCE pins of the first routed top. Free it in the flow as scan_en is (flow_free_inputs
# in the top's setup), so that repair buffers it; paths from it stay untimed in the flow,
# and sign-off times the design with the constraints as written.
if {"test_mode" ni $::flow_free_inputs} {
  lappend ::flow_free_inputs test_mode
}
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
puts "$::stage: test_mode left free and untimed in the flow"
