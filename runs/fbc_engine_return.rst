Engine back on the first pass's die
===================================

No detailed route of the engine at the specification's 58% start (die
1,191.84 um) ended clean: 15 violations at best, in the area of the weight
registers (record "Engine at 58%"). The engine was therefore rebuilt on the
die and settings on which its first pass routed clean (run engine_final_v1,
record "Engine placement density and pin span"): a die of 1,343.04 um, the
pins over 586 um of the east edge, a placement density of 0.53 with the
region x = 760 to 1,040 um, y = 160 to 640 um padded, signals on Metal2 to
Metal4 and 40% of Metal2 held back at global route. Synthesis and the tree
settings stayed as they are now (commit 52a4cb6 and the engine's clock
settings with branches buffered every 250 um and clock wires over 400 um
buffered). Run engine_v2, 8 threads, build from synthesis.

The top was rebuilt around it with the RTL that mends the refill zero flag
and the status replies (record "Refill zero flag and status replies"), run
top_v8, 6 threads to the antenna stage and 7 for the eco and finish stages.

Engine
------

===========================  ============  ============  ============
Figure                       engine_v2     trial T1      first pass V1
===========================  ============  ============  ============
synthesis                    current       memory pass   before 52a4cb6
                                           of Yosys
start utilization            0.456         0.456         0.455
cells without buffers        48,536        49,261
setup WNS at place, ns       +0.064        +0.004        +0.025
setup WNS at grt, ns         -0.083        +0.023        -0.051
hold WNS at grt, ns          +0.017        +0.100        +0.096
violations after pass 1      48,864        39,127        40,077
violations after pass 2      31,357        23,420        23,721
violations after pass 3      30,148        21,162        20,966
violations after pass 4      13,650        5,747         4,384
violations after 24 passes   1,059         102           6 (25 passes)
===========================  ============  ============  ============

Detailed routing of engine_v2 fell from 48,864 to 1,969 in 16 passes and
then stalled: 6,654 2,527 1,803 1,542 1,377 1,250 1,247, and 1,059 left,
840 shorts and 219 spacing violations, 711 on Metal2. All but a few lie at
x = 700 to 1,000 um, y = 200 to 700 um, the padded region behind the pins,
and 257 name a weight register (``w_reg``). At 58% the violations also
gathered around the weight registers. Besides the tree settings, the one
change since the first pass's engine, which routed clean with these
settings, is synthesis: every engine since, those at 58% included, came
from the synthesis of commit 52a4cb6, which collects register arrays
without Yosys's memory pass (so that sign-off pairs registers by name). Trial T1 (a scratch build, not committed) repeated engine_v2 with
the synthesis's generic step run whole, memory pass included, and its first
three passes follow V1 within 2%.

T1 was then routed whole (8 threads, about 2 h): 39,127 23,420 21,162 5,747
3,503 2,661 2,316 1,983 1,880 1,479 969 646 557 428 363 333 272 1,133 327
212 136 125 108 108, and 102 left (71 shorts, 31 spacing, 80 on Metal2),
nearly all at x = 900 to 1,100 um, y = 100 to 300 um, beside the south end
of the pins and the padded region's east side, 37 of them naming a weight
register. Its global route read +0.023 ns setup and +0.100 ns hold against
engine_v2's -0.083 and +0.017 ns. T1 leaves a tenth of engine_v2's
violations, but not the first pass's 6, so synthesis is the larger part of
the cause and the place of the padding likely the rest. T1's synthesis
brings back the register names that sign-off pairs wrongly (row
``fbc_engine:rtl:registers``). T1 has no route_eco, antenna, eco or finish
stage, and its build is a scratch one.

Top
---

The top on engine_v2's planning views placed at -0.279 ns (ideal clocks).
The tree stage read -1.969 ns, on the enable of a clock gate, with the
engine pins at 1.837 ns and the register target at 4.792 ns. Global route
with repair ended at -1.468 ns setup and -0.064 ns hold, with 3 overflows:
20 endpoints (``u_scheduler.d_band[1]`` into ``hist_data``) sat behind a
chain of 30 rebuffer sg13g2_buf_1 that global route's setup repair had left,
which the top's global route stage keeps, since a removal there stopped its
incremental route (GRT-0229). Detailed routing ended clean and the antenna
stage left 0 nets over the ratio.

The eco stage now takes such chains out (``eco_remove_rebuffer_chains``):
62 rebuffer cells in chains, with the nets of the 44 cells at their ends
rerouted in the first round. The eco and finish stages read the engine
views written from engine_v2's detailed route as it ended (``make abstract
ABSTRACT_SOURCE=6_route``), 7 threads.

=======================================  ==========  ==========
Eco stage, extracted                     setup, ns   hold, ns
=======================================  ==========  ==========
read at the start                        -1.587      -0.209
chains out (their nets not yet rerouted) -1.209
round 1, after its passes                -0.800      +0.030
round 2, on round 1's extraction         -0.105      -0.051
round 2, after its passes                -0.004      +0.031
round 3, on round 2's extraction         +0.004      +0.022
stage end                                +0.004      +0.031
finish stage                             +0.004      +0.031
=======================================  ==========  ==========

Round 1 upsized by slew only in its first two passes (the stage read more
than 0.3 ns of miss) and then by delay, delayed 233 flop and memory inputs
for hold and rerouted 1,394 nets with 0 violations; the clock slew pass
split 13 nets for 32 clock pins over 0.19 ns at the slow corner. The -1.2 ns
that the stage read with the chains out was an artifact of the merged nets'
old parasitics: on round 1's extraction the worst path read -0.105 ns.
Each round's reroute and antenna rounds ended at 0 violations and 0 nets
over the ratio.

Sign-off with ``--only slack,clocks -j 6`` on top_v8 (out folder
``build/signoff/top_v8``)::

  PASS  slack        42 of 42 items passed, 1004 s
  FAIL  clocks       8 of 10 items passed, 1310 s
        fail slew/func/typ_1p20V_25C: 193.64 ps (at most 150), u_bank2.clear_addr[2]$_DFF_PN0_/CLK; 1 of 12080 pins over
        fail slew/shift/typ_1p20V_25C: 193.64 ps (at most 150), u_bank2.clear_addr[2]$_DFF_PN0_/CLK; 1 of 12080 pins over
  figures: period_ns=7.5 setup_slack_ns=0.002731 hold_slack_ns=0.030964

The eco stage's clock slew pass ran in its first round only, where it split
13 nets and left every clock pin under 0.19 ns at the slow corner (0.185 ns
at worst). Rounds 2 and 3 put in 18 hold cells and rerouted 111 nets, and
why one pin then reads 193.64 ps at the typical corner was not looked into.
The miss is listed. Not run on top_v8: the top's GDS, drc, lvs, gatesim,
electrical and the other checks, flat timing and the own checks.

Memory pass and the second padding region
-----------------------------------------

The flow now synthesizes the engine with Yosys's memory pass (commit
10625c5, the netlist of T1 to the byte) and pads the cells at the south
end of the pins too (commit d629b54), where T1's violations lay. Run
engine_v3 (8 threads) is that flow from synthesis:

- synthesis: 49,261 cells without buffers, 6,975 flops, 97 inferred clock
  gates;
- placement: 1,330 cells padded in the new region, its density 0.479;
  setup +0.011 ns, hold +0.088 ns (ideal clocks, estimate);
- global route: setup +0.013 ns, hold +0.100 ns, utilization 0.553, no
  overflow (estimate).

Detailed routing, against T1's passes:

=====  ==========  ==========
pass   engine_v3   trial T1
=====  ==========  ==========
1      38,737      39,127
2      23,018      23,420
3      21,725      21,162
4      6,268       5,747
5      4,072       3,503
6      2,713       2,661
7      2,343       2,316
8      2,025       1,983
9      1,833       1,880
10     1,619       1,479
11     1,247       969
12     1,018       646
13     738         557
14     544         428
15     497         363
16     450         333
17     427         272
18     1,229       1,133
19     503         327
20     366         212
21     202         136
22     170         125
23     160         108
24     160         108
25     123         102
=====  ==========  ==========

The route ended after its 25 passes at 123 violations (98 shorts,
25 spacing), against T1's 102: the padding did not cure the spot. 120 of
them lie inside the second padding region, at x = 908 to 1,067 um and
y = 168 to 410 um, 86 in the 100 um square from (1,000, 200) um. The stage
read +1.166 ns setup and -0.073 ns hold without parasitics (T1: +1.165 and
-0.073 ns). route_eco had just started when the run was stopped for the
landing, so it and the later stages are not measured.
