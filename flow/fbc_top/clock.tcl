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
