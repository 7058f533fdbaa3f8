Both levels laid out on the current RTL
=======================================

Runs engine_v4 (continued from its detailed route) and top_v13 (from
synthesis), on the RTL of commit 0e5cb37 and later, with the flow of this
record's commits. The engine ran at 8 threads from route_eco on; the top at
7 threads, on the planning views written from engine_v4's global route.
Neither level reached its finish stage or GDS, and no sign-off ran on either.
Timing figures before extraction are the flow's estimates.

Engine, engine_v4
-----------------

================  ===============================================================
Stage             Result
================  ===============================================================
route_eco         9 passes (34, 34, 34, 33, 33, 15, 15, 14, 14) in 87 minutes;
                  14 violations left (12 shorts, 2 spacing) at five places:
                  (1018, 326), (1026, 310), (1024, 316) and (927, 187) um on
                  Metal2, (1027, 329) um on Metal4
antenna           65 nets over the ratio; round 1 put in 81 diodes and rerouted
                  65 nets in 6 passes (1,005, 150, 126, 19, 19, 13): 13
                  routing violations and 0 nets over the ratio; the rounds
                  stopped there, since 13 is not under the 14 allowed
eco               stopped in its first reroute, which did not converge
================  ===============================================================

Crowding at the violations. Three of the five places lie among the clock
gates: 15 of the 97 gates stand in the 50 um bin at x = 1,000 to 1,050 um,
y = 300 to 350 um, and the shorts there join the gates' test-enable nets
(SCE of _100909_ and _100874_) and a leaf clock net. In a 20 by 20 um window
round (1018, 326) um, 20 cells cover 405 um2; round (1026, 310) um, 12 cells
cover 339 um2. The router's own repair passes did not clear them in 34
passes over route and route_eco.

The eco stage's edits, before its reroute (from its log):

- gate pass: three gated branches delayed by a buffer each (the same as on
  the global route);
- port-register pass: 271 port registers, mean 2.615 ns; 11 up to 0.285 ns
  early on 8 leaf nets got 8 buffers, and the tree's delay buffer
  delaybuf_1_clk, which alone fed the clock gate of 16 bank request
  registers 0.333 ns late, was taken out; after it the farthest register is
  0.238 ns from the mean of 2.612 ns (slow corner, antenna stage's wires,
  estimate: the changed nets carry no extracted wire yet);
- fanout pass: 17 outputs over 8 loads, 17 sg13g2_buf_4 put in, none over
  after it;
- hold pass: 3 inputs delayed; setup passes: nothing under 0.03 ns.

That made 72 cells added, resized or moved and 150 nets to reroute. The
reroute then read 21,668, 11,677 and 10,777 violations after its first three
passes, and about 10,443 halfway through the fourth, where it was stopped.

Cause, from two probes of the stage on the same database: before the stage's
``global_route -end_incremental`` 151 nets had no wire, after it 1,023. The
antenna stage's database has none without a wire. The incremental global
route took the wires off 872 nets whose pins and cells the stage had not
touched, such as the data inputs of the bank request registers and the
enables of the clock gates in the crowded bin, because the new cells there
overflow the global route's capacity and it routes the nets through the
overflow again. The stage's first round on the first pass's engine, which
had no such crowding, began its reroute at 896 violations.

A probe of the padding that the eco stage now gives the cells at a leftover
violation (pad_crowded_cells), on route_eco's database and its 14 markers,
padded 17 cells and moved 37 by up to 19 um, with 96 nets to route again;
it has not run inside the stage.

Top, top_v13
------------

==========  ============================================================
Stage       Result
==========  ============================================================
place       setup -0.912 ns (TNS -14.75 ns), hold -0.603 ns (estimate)
cts         engine pins at 1.868 ns, view insertion 2.668 ns, register
            target 4.536 ns; 10,244 of 12,272 sinks within 0.25 ns after
            three balancing passes; setup -1.107 ns (TNS -18.57 ns), hold
            +0.078 ns (estimate)
grt         no overflow; setup -2.722 ns before repair, -0.332 ns (TNS
            -28.93 ns) after it, hold -0.004 ns (estimate)
route       0 violations after 7 passes (11,057, 3,423, 2,477, 5, 1, 1,
            0); two antenna rounds, each rerouted to 0 violations
route_eco   0 violations, nothing to do
antenna     0 violations, 0 nets over the ratio
==========  ============================================================

Placement read -0.912 ns against the limit of -0.375 ns for the placed
top, where top_v12 read -0.022 ns on engine_v3's planning views with the
same settings; the cause was not looked into.

The top's eco stage reads the routed engine's views, which do not exist, so
the top stops at its antenna stage. Against the previous build on the same
settings (top_v12, on engine_v3's planning views) global route repaired to
-0.332 ns where top_v12 reached -1.057 ns.

Two faults stopped the top's tree stage on the way and are mended in the
top's tree script: the tree stage's generic fanout split, defined after the
top's clock settings are read, had replaced the top's own procedure of the
same name (a wrong number of arguments), and the tree stage's
global_connect after the top's balancing left the parasitics inconsistent
(EST-0104) until the balancing joins its delay cells to the supplies itself.

``runs/fbc_top_v13_routed.png`` (``flow/stages/image.py`` on this run's
antenna-stage database written as DEF, with the engine's planning LEF and
the memory LEFs; the engines show as their outlines):

.. image:: fbc_top_v13_routed.png

Not run
-------

The engine's eco, finish, GDS, views and sign-off; the top's eco, finish,
GDS and sign-off; flat timing and the own checks on routed databases.
