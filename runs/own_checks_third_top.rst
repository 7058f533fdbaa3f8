Third routed top: flat timing and a timing-only sign-off run
============================================================

Both runs read the third routed top (record "Third routed top") with the
routed engine of run 10g (record "Engine with scan chains", 391 routing
violations left inside it).

Flat timing
-----------

``python3 scripts/flat_timing.py --jobs 2`` with the engine's netlist, SPEF
and views of run 10g (8 sessions, 06:33 to 06:45):

.. code-block:: text

    func slow: flat setup WNS -2.456 ns TNS -196.992 ns, hold WNS -0.907 ns TNS -89.141 ns; on engine views setup WNS -2.456 ns, hold WNS -0.463 ns
    func fast: flat setup WNS 1.574 ns TNS 0.000 ns, hold WNS -0.497 ns TNS -69.742 ns; on engine views setup WNS 1.935 ns, hold WNS -0.411 ns
    func slow: u_engine0 top to engine hold: flat -0.863 ns, engine view 0.757 ns, difference -1.620 ns; flat worst engine_rsp_data[92]$_DFF_P_/Q -> u_engine0/rsp_data_q[92]$_DFF_P_/D (clk)
    func slow: u_engine0 engine to top setup: flat -0.050 ns, engine view 2.673 ns, difference -2.723 ns; flat worst u_engine0/res_valid$_DFF_PN0_/Q -> u_gate_engine0.u_cell/GATE (clk)
    flat_timing: FAIL (5 problems)

The worst setup path is the same inside the top as in the flow's report
(-2.456 ns). At the boundary the engine's views and the flat netlist still
disagree by 1.6 ns for hold into the engine and 2.7 ns for setup out of it,
as they did with the engine of run 9 (1.1 to 1.7 ns): the views' clock-tree
arcs read 1.60 and 2.07 ns at the slow corner in both the planning views and
the routed ones, so the next step is to compare those arcs with the flat
clock arrivals at the engines' port registers.

Sign-off, timing checks only
----------------------------

``signoff run signoff/fbc_top.toml --only timing -j 3`` (24 minutes):

.. code-block:: text

    OPEN  electrical   15 of 19 items passed      3 standard-cell outputs over 300 fF (worst place54844/X 343.3 fF)
    OPEN  slack        35 of 42 items passed      setup -3.0821 ns (1082 of 25620 endpoints); hold -0.55103 ns slow, -0.4043 ns fast
    OPEN  clocks       7 of 10 items passed       port skew 0.54071 ns (at most 0.5); clock slew 272.91 ps at typical on 35 of 12063 pins
    PASS  constrained, parasitics, corners, sdc
    SIGNOFF FAIL fbc_top (not signed off): 4 passed; failed: constrained; open: slack, clocks, electrical

The memory pins no longer appear under electrical (the second top had 46
A_DOUT pins over 64 fF and 9 data inputs over 0.595 ns of slew).
``constrained`` passes now that the engine views carry the scan_out arcs;
it "failed" only because its pending row had nothing left under it, and the
row is removed. Clock slew fell from 398 ps on 44 pins to 273 ps on 35, and
port skew from 0.729 to 0.541 ns; the pins still over were under 150 ps at
the slow corner on the tree stage's estimate, so the buffering belongs after
global route as well.

With the engine after its antenna stage
---------------------------------------

The third top was finished again (``make BLOCK=fbc_top gds``: the route_eco and
antenna stages passed its routed database through, 0 violations and 0 antenna
nets) with the routed views and GDS of the engine of density 0.53 after its
antenna stage. Its placement and routing were made against the planning views
of run 10g, whose LEF is byte-identical. ``make flat-timing`` (15:31 to 15:41)
and ``make clock-skew``:

.. code-block:: text

    func slow: flat setup WNS -2.456 ns TNS -197.955 ns, hold WNS -1.095 ns TNS -94.338 ns; on engine views setup WNS -2.456 ns, hold WNS -0.463 ns
    func fast: flat setup WNS 1.539 ns TNS 0.000 ns, hold WNS -0.621 ns TNS -67.745 ns; on engine views setup WNS 1.885 ns, hold WNS -0.243 ns
    func slow: u_engine2 top to engine hold: flat -1.095 ns, engine view 0.466 ns, difference -1.561 ns; flat worst engine_rsp_data[278]$_DFF_P_/Q -> u_engine2/rsp_data_q[86]$_DFF_P_/D (clk)
    flat_timing: FAIL (5 problems)
    clock_skew: engine slow: the clock enters at 0.298 ns (the SDC's driving cell on clk), so the engine's own insertion is 2.286/2.678/2.847 ns min/mean/max
    clock_skew: engine slow view: clock tree path delays max 2.088 to 2.088 ns, min 1.613 to 1.613 ns
    clock_skew: top fast u_engine1: with the view's longest clock tree path that gives 2.700 ns (difference to flat +0.343 ns)
    clock_skew: PASS

The views' clock-tree arcs stay 0.6 to 1.1 ns under the engine's own insertion
at the slow corner, which is the size of the boundary hold gap. The cause is in
the abstract stage: it ran ``extract_parasitics`` and wrote the views without
reading the extraction back, and extraction alone leaves the timer on no wire
(as the finish stage had found), so the routed views were written without wire
delay. Written again with the extraction read back (the engine after the eco
stage's first run, in a worktree of its own), the slow view's longest clock-tree
arc is 2.690 ns (rise) against 2.088 ns before, where the flat engine's own
insertion is 2.678 ns on average and 2.847 ns at most.
The abstract stage now reads the extraction back at the corner's capacitance
extreme; the top's tree must then be balanced again against the new views.
