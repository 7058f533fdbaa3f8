Engine sign-off items of a clean-checkout build
===============================================

Sign-off of the engine built by ``make signoff`` from a clean checkout of
commit ce6eaaf (its own thread count) failed on items that the pending list
did not cover. This record gives those figures, the cause found for each, the
flow change, and what this session's rebuild (run engine_v4, commits
4aa43c2 to 12682a4, 8 threads to placement and the first tree stage, 14
threads from the tree stage on) measured.

Items of the ce6eaaf build
--------------------------

================================  ==============================================
Item                              Figure
================================  ==============================================
routing: rules/Short/Metal2       3, at x = 1046.40 to 1047.40 um, y = 176 to 193 um
routing: rules/Short/Metal4       2, at (1020.00, 275.10) and (1018.08, 241.50) um
routing: shorts, lvs: shorts      4 shorts, the same nets
antenna: nets                     60 nets over the ratio, worst 458.52 against 200
electrical: fanout/func/*         9 pins over at each corner, worst 16 against 8
                                  (clkbuf_0__047101_/X and 8 more root buffers);
                                  3 more electrical items, named only by count
clocks: port_skew/func/slow       0.37186 ns against 0.3 ns; res_data[19] at
                                  2.24 ns, mean 2.612 ns, 12 of 272 over
================================  ==============================================

Clock fanout
------------

Reproduced at the tree stage of engine_v4 before the change: the root
buffers (sg13g2_buf_16) of nine gated branches, _047101_ to _047103_,
_047124_ to _047126_ and _047175_ to _047177_, each drove its 16
last-level buffers directly; the branch points of those small trees lie
closer together than the tree's buffer distance of 250 um, so the tree
builder put in no buffer between them. The tree stage now copies any tree
buffer over the kit's fanout limit of 8 beside itself and splits its loads
by place (flow/stages/cts.tcl). On engine_v4 it copied the nine buffers
once each, and the stage ended with 0 max-fanout violations
(reports/5_cts.fanout.txt), at the same slack as without it (setup -0.015
ns, hold +0.100 ns, estimates). On engine_v4's routed database the tree has
no fanout violation; ten repair buffers on data nets (place25289 and nine
more, fanout 9 to 14) are over 8 there, as the flow's own report_check_types
reads them, which the ce6eaaf build's sign-off did not name; not
investigated.

Port skew
---------

On engine_v4's global route (estimated wires, slow corner), the 271
registers that a port reaches through logic alone (clock, reset, scan and
test ports left out) arrive at a mean of 2.638 ns; the earliest is
res_data[19], at 2.371 ns, the register that sign-off named, and 16 bank
request registers are late, at 2.986 to 2.992 ns. The eco stage's gate pass
delays gated branches against the mean of all 6,975 registers (2.743 ns
there), and cannot delay a register whose gate also feeds late ones. The
eco stage now gives a leaf net's port registers that arrive more than
eco_port_register_skew_ns (0.25 ns on the engine) before the port
registers' mean a sg13g2_buf_1 of their own (flow/stages/port_skew.tcl). A
probe of that procedure on engine_v4's global route put in 6 buffers in two
passes and left no port register more than 0.25 ns early; the 16 late
registers stayed 0.356 ns after the mean, which it does not move. It has
not run in the eco stage: engine_v4 did not reach it.

Antenna
-------

The antenna stage ran its diode rounds only when routing had left no
violation, so a build whose routing left any reached sign-off with every
net over the ratio that the route stage had left. The rounds now run while
routing leaves no more violations than before them (the eco stage keeps
its rule of none). engine_v4's route stage left 65 nets over the ratio
(reports/6_route.antenna.rpt); its antenna stage has not run.

Routing
-------

engine_v4's detailed route (14 threads) ended after its 25 passes at 34
violations (22 shorts and 12 spacing; 31 on Metal2 and 3 on Metal4), all
at x = 910 to 1,047 um and y = 140 to 407 um, the south end of the pins,
where engine_v3 (8 threads) ended at 123. route_eco, routing on with every wire kept, read 34, 34, 34, 33 and 33 after its first five passes (14 threads) and was stopped 25 minutes into its sixth for the landing, so engine_v4 has no route_eco database.

Not run in this session: engine_v4's antenna, eco and finish stages, its
GDS, views and sign-off, and the top.
