# Engine settings of the reroutes in the antenna and eco stages, kept out of the block's
# setup so that a change to them reruns only those stages.

# Passes of each reroute. The router's first five passes take the whole reroute; the
# passes after them work on its last few violations alone, and on the engine those
# took 13 to 25 minutes each at 8 threads: route_eco's nine passes on engine_v4 went
# 34, 34, 34, 33, 33, 15, 15, 14, 14 in 87 minutes, and the antenna stage's reroute of
# 65 nets went 1,005, 150, 126, 19, 19 in 14 minutes, then ran its sixth pass for over
# 20 minutes. What five passes leave, the eco stage takes up by giving the cells at
# each violation room (pad_crowded_cells in flow/stages/eco.tcl).
set reroute_end_iteration 5
