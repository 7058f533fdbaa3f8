Engine with scan chains: estimates, global route and detailed route
====================================================================

These runs rebuild the engine with its two scan chains stitched (the
placement script of commit 12b5576 and later) and the parasitic estimates
of record "Engine parasitic estimates against extraction". All use the RTL
of commit f0501ec, the 1,343.04 um die, a placement density of 0.60 and the
padding region of run 9. Placement and the tree stage were the same in
every run (``make BLOCK=fbc_engine grt``, 6 threads):

.. code-block:: text

    scan: chain 0 has 3487 flops ... chain 1 has 3488 flops
    place: setup_wns_ns 0.016        place: hold_wns_ns 0.089   place: cells 56316
    cts: setup_wns_ns -0.018         cts: hold_wns_ns 0.100     cts: cells 60203

Global route
------------

===========  ==============================  ==========  ==========  =========  ===========
Run          Held back (Metal2/3/4)          WNS, ns     TNS, ns     hold, ns   utilization
===========  ==============================  ==========  ==========  =========  ===========
10 (kit RC)  0.50 / 0.05 / 0.15              -0.467      -2.45       +0.099     0.577
10a          0.50 / 0.05 / 0.15              -1.557      -584.48     -0.572     0.590
10b          0.25 / 0.05 / 0.05              -0.171      -0.73       +0.097     0.583
10c          0.40 / 0.05 / 0.05              -0.125      -0.78       +0.098     0.583
===========  ==============================  ==========  ==========  =========  ===========

Run 10 is the engine of the earlier session with the kit's RC and no slew
repair at global route; its worst path ran through a ``buf_1`` driving
0.337 pF at 2.1 ns of slew. Runs 10a to 10c take the engine's estimates and
the slew repair; 10a's global route detoured nets and clock branches (see
the calibration record), and its hold repair stopped at -0.572 ns because
setup was failing.

Detailed route
--------------

Neither detailed route finished before this record was written; run 10c
was still running, in a separate worktree's build folder. Violations after each
pass (``DRT-0199``):

.. code-block:: text

    run 10b (7 threads, from 15:59): 62381 43095 40592 14191 10025 7949 6718 5754 5066 4226  (stopped)
    run 10c (8 threads, from 18:10): 48008 30102 28412 11615 8138 6138 4699 4110 3354  (at 19:55, still running)
    run 9, no scan, 0.50 on Metal2:  22992 after the first pass, 1535 after the tenth, 0 after the 19th

Run 10c has 1,035,725 um2 of cells at global route against run 9's 985,221
(scan flops, the slew repair's buffers), and with less of Metal2 held back
the global route puts more wire on it; the detailed router's first pass
then found two to three times run 9's violations. The next run should keep
half of Metal2 back and spread the cells where the violations gather, or
lower the placement density, rather than give the router Metal2 tracks.

Run 10d: run 10c again, to the end of detailed routing
------------------------------------------------------

``make BLOCK=fbc_engine THREADS=12 route`` in the main build folder, from
synthesis with the committed settings (Metal2 0.40, Metal3 and Metal4 0.05
held back). Placement, tree and global route gave exactly run 10c's figures
(+0.016, -0.018 / +0.100, -0.125 / +0.098 ns), and detailed routing gave the
same counts pass by pass at 12 threads as at 8:

.. code-block:: text

    48008 30102 28412 11615 8138 6138 4699 4110 3354 2891 2079 1630 1324 1236
    1063 980 952 3190 1063 691 635 555 492 492 441   (25 passes, 21:25 to 23:49)
    [INFO ANT-0002] Found 75 net violations.

The 441 violations left after the bound of 24 iterations are shorts (329)
and spacing (112), on Metal2 (285), Metal3 (95) and Metal4 (61), and they
gather in three windows of about 100 um: x 850 to 900, y 300 to 400 and
x 950 to 1000, y 450 to 550, both inside the padded patch west of the pins,
and x 1200 to 1250, y 450 to 550, beside the pin edge and outside the patch.
The first antenna round (87 diodes) started a second detailed route in the
same session, which rose to 6,663 violations and came down only to 1,751
after five passes of up to 8 minutes each. The run was stopped there at
00:14, so it saved no routed database.

A variant with Metal2 0.65 and Metal3 and Metal4 0.15 held back (as
reported to halve detailed routing on other blocks) stopped at global route
with GRT-0116: on this block Metal3 is the only horizontal signal layer.

Run 10f padded the cells in the three windows by two sites a side (one
beside the pins), in a separate worktree: cell density there fell from 0.58
to 0.54 in the western windows but rose from 0.51 to 0.55 beside the pins,
global route read -0.197 ns and +0.096 ns hold, and the first detailed-route
pass ended at 47,584 violations against 48,008. It was stopped there, since
padding at this scale did not change the router's start.

Next: spread the cells in the three windows (the one by the pins
needs a patch of its own), and judge the change by the first passes'
counts, which track the final count in every run so far.


Run 10g: leaf clock buffers of buf_4, routed to the end
-------------------------------------------------------

The tree stage of runs 10c and 10d took ``sg13g2_buf_16`` as its sink and
characterization buffer (``CTS-0051``, ``CTS-0049``) and placed 2,988 of them,
45.36 um2 each, about 13% of the cell area; 38 and 40 of them stood in two of
the three 50 x 100 um windows where detailed routing stopped, whose cell
density was 0.96 and 0.93 against 0.58 on the die (windows counted on run
10d's ``5_grt.odb``). ``flow/fbc_engine/clock.tcl`` now asks for ``buf_4``
leaves (``-sink_clustering_buffer``) and ``buf_4``/``buf_8`` branches, with
``buf_16`` only at the root. The same run leaves 40% of the antenna ratio
spare at global route (``grt_antenna_margin``), and ``route.tcl`` skips the
antenna rounds when detailed routing leaves violations, since run 10d's
first round rose from 441 to 6,663.

``make BLOCK=fbc_engine THREADS=10 grt`` then ``THREADS=9 abstract_plan
route``, from synthesis (the engine setup file changed), in a separate
worktree and build folder:

.. code-block:: text

    [INFO CTS-0051] Sink buffer is sg13g2_buf_4.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_8.
    cts: setup_wns_ns -0.001   cts: hold_wns_ns 0.100   cts: cell_area_um2 969037   (run 10d: -0.018, 0.100, 1023294)
    grt: setup_wns_ns -0.169   grt: hold_wns_ns 0.095   grt: cell_area_um2 981924   (run 10d: -0.125, 0.098, 1035725)
    [INFO GRT-0012] Found 142 antenna violations.  ...  Found 0 antenna violations.

Detailed routing, 25 passes in 2 h 59 min at 9 threads:

.. code-block:: text

    45738 29811 27515 10760 7671 6070 4861 4208 3826 3312 2385 2064 1793 1446
    1274 1168 1088 2077 887 688 609 549 460 460 391
    route: detailed routing left 391 violations
    route: antenna repair skipped, since detailed routing left 391 violations
    [INFO ANT-0002] Found 71 net violations.
    finish: setup_wns_ns 0.170   finish: hold_wns_ns 0.062   (extracted, slow and fast)

The smaller tree cut 54,000 um2 of cells and the last count by 11%, but the
passes followed run 10d's within a few percent: the clock buffers were not
what held the router. The 391 violations (277 shorts, 114 spacing; Metal2
292, Metal3 62, Metal4 37) stand in the same places as before, 144 of them in
x 1200 to 1250 um, y 500 to 550 um beside the pin edge, 171 in a column at
x 850 to 900 um from y 200 to 550 um, and 23 at x 1000, y 150. The routed
engine meets setup (+0.170 ns) and hold (+0.062 ns) on its extracted
parasitics, so what is left on the engine is the router's, in those windows,
and 71 nets over the antenna ratio. A reroute of the saved database in a new
session starts again from the guides (a one-pass test on run 9's clean routed
database ran track assignment on 348,250 guide wires, as a fresh route does,
and was stopped there), so the windows have to be mended ahead of detailed
routing, or within the routing session.

The routed layout (``runs/fbc_engine_routed.png``, from ``6_final.def`` by
``flow/stages/image.py``) shows why the windows crowd: the cells fill the
east two thirds of the die, drawn toward the pins on the east edge, and
leave a band about 200 um wide along the west edge and the north-west
corner nearly empty, so the region that holds the logic runs well above the
die's 0.55. The next run should spread the placement over the whole die
(a placement density nearer the utilization, or the pins spread along more
of the edge) before it changes the router's settings.

Whole sign-off run of run 10g
-----------------------------

``signoff run signoff/fbc_engine.toml -j 3 --record`` on run 10g's routed
database and GDS (3,590 s, beside other runs),
recorded in ``runs/signoff.csv``:

.. code-block:: text

    FAIL  structure    unread_input: bank_rsp_valid
    FAIL  lvs          shorts: 59 shorts
    FAIL  routing      Metal2 spacing 108, Metal2 shorts 172, Metal3 shorts 54, Metal4 shorts 35, ...
    FAIL  antenna      71 nets break an antenna rule (worst ratio 361.55, at most 200)
    FAIL  slack        setup -0.007747 ns (1 of 21086 endpoints), write_pick[17] to bank_req_wdata[33]
    FAIL  clocks       port skew 0.30322 ns (at most 0.3); slew 164.08 ps at typical on 5 of 6975 pins
    FAIL  rtl          710 of 7534 registers' next states differ from the RTL (column_shift[0][0] ...)
    FAIL  gatesim      0 of 24 items passed (third random start; test mode)
    FAIL  drc          M2.b 63, M3.b 4, M3.d 1, M4.b 1
    FAIL  mutants      80 % (at least 85), 24 of 30 caught (4 others proved equivalent)
    SIGNOFF FAIL fbc_engine (not signed off): 17 passed; failed: mutants, gatesim, rtl, structure,
      routing, antenna, drc, lvs, slack, clocks

Passed: lock, design, size, crossings, placement, equiv, grid, bench, parasitics,
electrical, corners, exceptions, constrained, sdc, coverage, power, ir. Hold
is +0.048 ns. Every fail has a row in ``signoff/pending``; the layout ones all
come from the router's 391 violations and the skipped antenna repair, and
the rtl and gatesim fails are not yet understood.

.. image:: fbc_engine_routed.png
