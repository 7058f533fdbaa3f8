Both levels rebuilt with padded clock gates
===========================================

Runs engine_v5 and top_v14, from synthesis, on the RTL of commit 0e5cb37 and
later and the flow of commit f36f927, which pads the engine's clock gates
(sg13g2_slgcp_1) by two sites a side in placement, the tree and global
route. The engine ran at 8 threads to placement and in detailed routing, and
at 14 in the tree and global route stages; the top at 7 threads, on the
planning views written from engine_v5's global route. Neither level reached
its finish stage or GDS, and no sign-off ran on either. Timing figures before
extraction are the flow's estimates.

Why the padding
---------------

engine_v4's detailed route left three of its five places of shorts among 15
clock gates in one 50 um bin (record "Both levels laid out on the current
RTL"). A first rebuild, with the gates padded in placement only, read by a
probe of its databases, showed where the gates go: after placement 18 of the 97 gates stood in the
bin at x = 350 um, y = 350 um; after the tree stage 10 stood in the bin at
x = 1,000 um, y = 300 um and 10 in the bin at x = 200 um, y = 200 um, so the
tree builder moves the gates by up to hundreds of um (gate _100853_ from
(497.28, 408.24) to (368.16, 226.80) um) before its legalization. Padding
lives in the session, not in the database, so each of the three stages pads
the gates itself (``pad_masters``, ``flow/stages/padding.tcl``).

Engine, engine_v5
-----------------

=========  ==============================================================
Stage      Result
=========  ==============================================================
place      setup +0.011 ns (TNS 0), hold +0.088 ns, 881,332 um2; 97 gates
           padded, none abutting another cell
cts        setup -0.060 ns (TNS -0.06 ns), hold +0.100 ns, 968,991 um2;
           10 gates still in the bin at x = 1,000 um, y = 300 um, none
           abutting another cell
grt        setup -0.051 ns (TNS -0.05 ns), hold +0.097 ns, 981,919 um2,
           utilization 0.553; none of the 97 gates abutting another cell
route      99 violations after 25 passes (38,466, 22,558, 21,662, 5,470,
           3,470, 2,698, 2,291, 1,865, 1,466, 1,317, 717, 590, 527, 392,
           369, 334, 295, 624, 260, 208, 159, 134, 107, 107, 99), 3 h 17 min
           at 8 threads; antenna rounds skipped, as the stage does while
           violations are left
route_eco  100 violations after each of its first four passes, stopped
           in its fifth (at 8 threads, 45 minutes in), with no database
=========  ==============================================================

engine_v4 ended the same stage at 34 (14 threads). The padding did not
clear the place: of the 99 violations (75 shorts, 24 spacing; 82 on Metal2,
9 on Metal3, 8 on Metal4), 81 lie in the four 50 um bins at x = 1,000 to
1,050 um, y = 150 to 350 um (11, 34, 22 and 14 from south to north), which
hold 0.53 to 0.85 of their area in cells
(0.853 in the bin at y = 300 um, 0.722 at y = 250 um), and 12 more in the
bins west of them at x = 900 um. Only 16 of the 99 have a clock gate within
3 um. The cells within 3 um of the violations are mostly logic of the
engine's multiplexers: 131 sg13g2_o21ai_1, 114 sg13g2_a221oi_1, 80
sg13g2_nand2_1, 48 sg13g2_inv_1, 41 sg13g2_nand3_1 and 33
sg13g2_nand3b_1, with 30 sg13g2_buf_16 and 27 sg13g2_buf_4 of the clock
tree and 25 gates (a probe of the route stage's database and report). The
gates are not the cause there; the crowding of that logic west of the south
end of the pins is, as in every engine run on this die.

Top, top_v14
------------

==========  ============================================================
Stage       Result
==========  ============================================================
place       setup -0.952 ns (TNS -13.12 ns), hold -0.602 ns, 1,638,285 um2
cts         engine pins at 1.846 ns, view insertion 2.667 ns, register
            target 4.513 ns; 10,201 of 12,272 sinks within 0.25 ns after
            three balancing passes; setup -1.040 ns (TNS -16.21 ns), hold
            +0.080 ns, 1,851,221 um2
grt         setup -2.694 ns before repair, -0.716 ns (TNS -52.77 ns) after
            it, hold -0.118 ns, 1,919,974 um2; the last incremental route
            ended with congestion (GRT-0115)
route       0 violations after 5 passes (26,186, 3,752, 2,462, 19, 0)
            two antenna rounds, rerouted 713, 38, 25, 0 and 9, 2, 0
route_eco   0 violations, nothing to do
antenna     0 violations, 0 nets over the ratio
==========  ============================================================

Against top_v13 on engine_v4's planning views, with the same top flow:
placement -0.952 ns against -0.912 ns, global route -0.716 ns and hold
-0.118 ns against -0.332 ns and -0.004 ns. Placement misses the limit of
-0.375 ns for the placed top in both runs; the cause was not looked into.

``runs/fbc_top_v14_routed.png`` (``flow/stages/image.py`` on this run's
antenna-stage database written as DEF, with the engine's planning LEF and
the memory LEFs; the engines show as their outlines):

.. image:: fbc_top_v14_routed.png

Not run
-------

The engine's route_eco stage to its end, its antenna, eco and finish stages, GDS, views and
sign-off; the top's eco and finish stages, GDS and sign-off, which need the
routed engine's views; flat timing and the own checks on routed databases.
