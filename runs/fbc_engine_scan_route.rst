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
