Filterbanks on their side of the bank stack
===========================================

Run top_v9 routed clean on the RTL with the reply mends and missed setup by
1.697 ns at the slow corner, 154 of its 180 failing endpoints in the receive
filterbank's polyphase accumulators (record "Writes behind reads and
replies under back-pressure"). This record finds the cause in the placement
and follows the flow change that answers it through a new layout.

Cause: nets across the bank stack
---------------------------------

The four banks stand in one stack in the middle of the spine, each a
coefficient memory over a history memory, 784 um wide. The memories block
Metal1 to Metal4, and Metal5 runs east-west, so no net crosses the stack
north to south: it goes round one end of a memory, about 400 um each way.
The placer does not see this and counts such a net by its short straight
length.

The worst path on top_v9's final database (probe on ``6_final`` with the
flow's slow-corner extraction, ideal clocks: -1.484 ns) runs from
``u_rx_analysis.poly_acc_re[3][1]`` at (2,376, 2,642) um, below bank 0's
coefficient memory (y 2,659 to 2,723 um, x 2,266 to 3,050 um), to a select
gate above it at (2,533, 2,775), through a wire buffer at (2,236, 2,740),
off the memory's west end, back below it to a ``nand4`` at (2,527, 2,642),
and above it again through three more wire buffers, before the adder's
carry runs east to ``poly_acc_re[7][29]`` at (3,230, 2,967). The same path
on top_v9's placement database already read -0.575 ns on the calibrated
estimates, and -1.656 ns on its global-route database, where the wire
buffers off the memory's end had come in.

On top_v9's placement, 2,264 of the receive filterbank's 22,792 cells (its
registers and the cells in both the fan-in and the fan-out cone of its
registers, up to the next register or macro) lay below y = 2,700 um, in
bank 0's pin channel and below, as the density of 0.35 spread the
filterbank past the room north of bank 0. The reference and synthesis
filterbanks likewise had 2,050 and 4,621 cells north of bank 3's history
memory.

The flow change
---------------

``flow/fbc_top/regions.tcl`` puts each filterbank's registers and the cells
between them into a group with an exclusive region on its side of the
stack: the receive filterbank north of bank 0's coefficient memory, the
reference and synthesis filterbanks together south of bank 3's history
memory and beside bank 3's memories outside the routing strips. The regions
bind the two global placements of the placement stage and are removed
before the first legalization, so port, memory, repair and clock buffers
land anywhere. The regions hold 341,056 um2 of cells in 1,407,035 um2 (north)
and 678,451 um2 in 2,319,639 um2 (south).

Placement trials
----------------

Each trial ran from synthesis of the same RTL (commit 0e5cb37) with the
calibrated estimates of commit 95e45af, on engine_v2's planning views.
Figures are the placement stage's own, at the slow corner with ideal
clocks (estimates).

===========================  ==========  ===========  ===========  =======  =============
Trial                        density     setup WNS    setup TNS    buffers  cell area um2
===========================  ==========  ===========  ===========  =======  =============
top_v10 (10 threads)         0.35        -1.107 ns    -17.76 ns    16,458   1,659,672
top_v11a, no regions         0.5         -0.444 ns    -4.77 ns     14,380   1,635,569
top_v11b, both regions       0.35        -1.466 ns    -225.85 ns   30,702   1,823,759
top_v11c, both regions       0.5         -0.255 ns    -1.40 ns     28,681   1,791,996
top_v11d, north region only  0.5         -8.334 ns    -3412.62 ns  17,291   1,690,801
===========================  ==========  ===========  ===========  =======  =============

Trials top_v11a to top_v11d ran at 5 threads. At 0.35 the regions are
nearly as full as the density allows, and top_v11b's worst paths were the
synthesis filterbank's, from ``stage_word`` to ``out_entry``, over
1,278 um of the south region in x. Trial top_v11d, with the receive
filterbank's region alone, went back to its routability snapshot seven
times in global placement and ended with the receive filterbank's
multipliers 8 ns short; why was not looked into, and the trial was
dropped. With both regions at 0.5 (top_v11c) all 26,557 cells of the
receive filterbank's cone lay at y >= 2,700 um but eight.

A trial global route of top_v11a's placement (``make top-global-route``,
12 congestion iterations) had no overflow, with Metal2 at 24.74% and
Metal3 at 30.52% of their resources, so the density of 0.5 is kept. The
earlier overflow at 0.55 was on a floorplan with 80 um bank channels and a
360 um centre band.

Global route with and without the regions
-----------------------------------------

Both trials at 0.5 went on through the tree stage (top_v11a at 4 threads,
top_v11c at 5):

==========================================  ==================  ==================
Stage                                       top_v11a            top_v11c
                                            (no regions)        (regions)
==========================================  ==================  ==================
tree, setup                                 -0.903 ns           -0.848 ns
                                            (TNS -8.24 ns)      (TNS -39.38 ns)
tree, hold                                  -0.077 ns           +0.074 ns
tree, sinks within 0.25 ns of the target    11,746 of 12,272    9,467 of 12,272
global route before repair                  -2.238 ns           -4.277 ns
                                            (TNS -586.3 ns)     (TNS -950.0 ns)
==========================================  ==================  ==================

A probe's global route of top_v11c's tree database found the cause. The
cells that the regions left out went just outside them: the top's
``rx_bin_data`` registers, which the receive filterbank's group outputs
feed, sat at y = 2,510 to 2,525 um, in bank 0's pin channel, and their nets
went round bank 0's coefficient memory. The worst path,
``u_rx_analysis.group_part_re[63]`` at (2,639, 2,763) um to
``rx_bin_data[17]`` at (2,857, 2,525) um, read -4.604 ns. The accumulators
of both analysis filterbanks still failed there too (270 of the receive
filterbank's endpoints and 355 of the reference filterbank's, against 223
and 267 in the same probe on top_v11a), so the regions did not mend them.
The regions were taken out of the flow again (commit 9bf8d40), and top_v11c
was stopped in its global-route stage.

Top_v11a's own global-route stage, on the flow before the legalizer's reach
was widened there, repaired setup from -1.230 to -0.316 ns (TNS -25.0 ns,
243 endpoints left of the worst fifth) and hold, and its legalization then
failed as top_v10's had, on one wire buffer (``wire66862``, DPL-0036, at the
default reach of 500 sites and 100 rows).

Layout of the top at 0.5 (run top_v11)
--------------------------------------

Run top_v11 took top_v11a's databases up to the tree stage, whose flow
differs from commit 9bf8d40's only by the setting of the legalizer's reach
(the same value as the literal it replaced in the placement script), and
ran the global-route stage of 9bf8d40 by hand (``openroad
flow/stages/grt.tcl`` with the flow's environment, 5 threads). The stage
read -2.238 ns (TNS -586.3 ns) before repair, as top_v11a had. Setup repair
took it to -0.316 ns, hold repair 1,158 endpoints from -0.557 to
-0.049 ns, and the legalization over the whole die then placed every cell.
After antenna repair the stage ended at -0.756 ns setup (TNS -36.94 ns),
-0.035 ns hold and no overflow, on the calibrated estimates, against
top_v9's -0.890 ns (TNS -166.23 ns) on the kit's layer RC.

The stages after global route ran by hand in the same way at 14 threads.
Detailed routing ended at 0 violations after five passes (25,553 after the
first), route_eco found nothing to do, and the antenna stage left 0 nets
over the ratio. The eco stage's clock slew pass split 9 nets (25 clock pins
over 0.19 ns, worst 0.334 ns, before it; 0 after, worst 0.185 ns), and its
three rounds ended at -0.339 ns setup (TNS -2.37 ns) and +0.030 ns hold.
The finish stage reads -0.341 ns (TNS -2.70 ns) and +0.030 ns on the flow's
extraction. Sign-off was not run on top_v11 before the landing, so its
slack, clocks and electrical items are not judged; the listed rows keep
top_v9's sign-off figures.
