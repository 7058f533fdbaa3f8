# Engine settings of the reroutes in the antenna and eco stages, kept out of the block's
# setup so that a change to them reruns only those stages.

# Last pass of each reroute; the router counts its passes from 0, so 5 gives six. The
# first passes take the whole reroute, and the later ones work on its last few
# violations alone, which on the engine took 13 to 25 minutes a pass at 8 threads:
# route_eco's nine passes on engine_v4 went 34, 34, 34, 33, 33, 15, 15, 14, 14 in 87
# minutes, and the antenna stage's six passes of 65 rerouted nets went 1,005, 150, 126,
# 19, 19, 13, the last of them 25 minutes long. What the passes leave, the eco stage
# takes up by giving the cells at each violation room (pad_crowded_cells in
# flow/stages/eco.tcl).
set reroute_end_iteration 5
