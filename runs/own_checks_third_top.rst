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
