# Engine clock tree

# Keep leaf clusters at 8 sinks, because the Liberty fanout limit of 8 binds the
# clock nets too, and repeat the root every 100 um.
set cts_args {
  -sink_clustering_enable
  -sink_clustering_size 8
  -sink_clustering_max_diameter 50
  -distance_between_buffers 100
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -root_buf sg13g2_buf_16
  -apply_ndr none
}

# Repair hold with 100 ps to spare. With 30 ps at global route, the routed engine read
# -0.061 ns on extracted parasitics, and a hold repair on the routed database needs a
# reroute that the detailed router could not do incrementally.
set hold_margin 0.10
