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

==========  ==============================  ==========  ==========  =========  ===========
Run         Held back (Metal2/3/4)          WNS, ns     TNS, ns     hold, ns   utilization
==========  ==============================  ==========  ==========  =========  ===========
10 (kit RC) 0.50 / 0.05 / 0.15              -0.467      -2.45       +0.099     0.577
10a         0.50 / 0.05 / 0.15              -1.557      -584.48     -0.572     0.590
10b         0.25 / 0.05 / 0.05              -0.171      -0.73       +0.097     0.583
10c         0.40 / 0.05 / 0.05              -0.125      -0.78       +0.098     0.583
==========  ==============================  ==========  ==========  =========  ===========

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

