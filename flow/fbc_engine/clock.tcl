# Engine clock tree

# Keep leaf clusters at 8 sinks, because the Liberty fanout limit of 8 binds the
# clock nets too. Buffer the branches every 250 um: at 100 um each level of the tree
# took two buffers, and the registers sat 2.72 to 3.56 ns behind the clock pin at global
# route, against 2.18 to 2.75 ns at 250 um with setup met (+0.011 ns).
# With the buffer list of buf_4, buf_8 and buf_16, the tree builder took buf_16 as its
# sink and characterization buffer (CTS-0051, CTS-0049) and placed 2,988 of them, about
# a tenth of the cell area; 38 and 40 of them stood in two of the three 50 x 100 um
# windows where detailed routing left its 441 violations (cell density 0.96 and 0.93
# there, against 0.58 on the die). A leaf drives at most 8 register clock pins within
# 50 um, which a buf_4 serves. The tree builder takes the root buffer, buf_16, for the
# last level of its H-tree and for its delay buffers as well, not only for the root
# (record "Engine at 58%", section "The tree's root buffer").
set cts_args {
  -sink_clustering_enable
  -sink_clustering_size 8
  -sink_clustering_max_diameter 50
  -sink_clustering_buffer sg13g2_buf_4
  -distance_between_buffers 250
  -buf_list {sg13g2_buf_4 sg13g2_buf_8}
  -root_buf sg13g2_buf_16
  -apply_ndr none
}

# Repair hold with 100 ps to spare. With 30 ps at global route, the routed engine read
# -0.061 ns on extracted parasitics, and a hold repair on the routed database needs a
# reroute that the detailed router could not do incrementally.
set hold_margin 0.10

# Buffer clock wires longer than 400 um after the tree. Leaf nets of small gated branches
# spread their 8 registers over up to 650 um, and at global route six of them read up to
# 165 ps of slew at the typical corner; with the buffers every pin stays under 117 ps.
set clock_max_wire_length 400
