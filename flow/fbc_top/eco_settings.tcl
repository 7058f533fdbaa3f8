# Top eco stage settings

# Clock slew: sign-off wants 150 ps at the typical corner at each register's clock pin,
# and the eco stage times the slow corner, where the engine's clock pins over 100 ps
# read 1.38 to 1.70 times their typical slew. The top finished on the engine views of
# run top58_p2_eco2 had 12 register pins over 150 ps at the typical corner (worst
# 292.79 ps, behind a buf_16 of the tree's last level); a driver of a pin over 0.19 ns
# at the slow corner is upsized, or where it has no larger size, the pins over get a
# buffer of their own.
set eco_clock_slew_ns 0.19

# Rounds of edits. With two, a scratch top (run top58_eco_trial3) ended the stage at
# +0.031 ns hold as the stage reports it, but round 2's reroute of 179 nets came after
# its last hold pass, and after the finish stage's extraction one SRAM data input read
# -0.004 ns hold at the fast corner, in sign-off too. A third round times the extraction
# of that reroute, and it ends at once where setup keeps its margin and hold is met.
set eco_rounds 3

# Rebuffer chains: global route's setup repair on the top around the engine of
# 1,343.04 um left a chain of 30 sg13g2_buf_1 that held 20 endpoints 1.47 ns late.
set eco_remove_rebuffer_chains 1

# Useful skew from the second round on, on the first round's extraction: run top_v11's
# last 15 endpoints were registers that take the receive filterbank's bins across the
# die, with 3.5 ns and more of setup slack behind them.
set eco_useful_skew_round 2

# Clock gates over 0.4 ns of output slew at the slow corner drive their output net
# through a buffer beside them: on top_v11 the receive filterbank's gate drove its long
# wire at 1.29 ns of slew, and one other gate at 0.618 ns; the next was at 0.273 ns.
set eco_gate_drive_slew_ns 0.4
