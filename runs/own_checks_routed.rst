Own checks on the routed top
============================

The project's checks, run on the second routed top (record "Second routed
top", ``build/fbc_top/6_final``). The only routed engine at the time was the
engine of run 9 (without scan chains, ``build/fbc_engine/6_final`` of
11:45), and the engine views were those of an earlier global-route stage, so
the figures across the boundary mix three engine databases. Scan shift read
the engine netlist with scan chains from the placement of run 10d instead.
Each command was run from the repository's root.

=====================  ==================================================================  ======
Check                  Command                                                             Result
=====================  ==================================================================  ======
flat timing            ``python3 scripts/flat_timing.py --jobs 2``                         fail
clock skew             ``python3 scripts/clock_skew.py --jobs 2``                          pass
idle power             ``python3 scripts/idle_power.py --jobs 2``                          pass
scan shift             ``make scan-shift SCAN_ENGINE_NETLIST=build/fbc_engine/4_place.v``  pass
=====================  ==================================================================  ======

Flat timing
-----------

Both netlists and SPEFs in one session a mode and corner, the engine's
parasitics read with ``-path`` for each of the four instances:

.. code-block:: text

    func slow: flat setup WNS -2.805 ns TNS -705.034 ns, hold WNS -0.597 ns TNS -17.611 ns; on engine views setup WNS -2.805 ns, hold WNS -0.305 ns
    func fast: flat setup WNS 1.399 ns TNS 0.000 ns, hold WNS -0.571 ns TNS -43.250 ns; on engine views setup WNS 1.694 ns, hold WNS -0.382 ns
    shift slow: flat setup WNS 22.851 ns, hold WNS -0.597 ns
    shift fast: flat setup WNS 26.544 ns, hold WNS -0.571 ns
    func slow: u_engine0 top to engine hold: flat -0.597 ns, engine view 0.717 ns, difference -1.314 ns; flat worst engine_rsp_data[57]$_DFF_P_/Q -> u_engine0/rsp_data_q[57]$_DFF_P_/D (clk)
    func slow: u_engine0 engine to top setup: flat 0.616 ns, engine view 2.124 ns, difference -1.508 ns; flat worst u_engine0/res_valid$_DFF_PN0_/Q -> u_gate_engine0.u_cell/GATE (clk)

The worst setup path lies inside the top and equals the top's own figure.
Across the boundary, flat timing and the engine views disagree by 1.1 to
1.7 ns at the slow corner: the routed engine's registers are clocked later
than the views say, so the paths into the engine lose hold and the paths out
of it lose setup. Part of that is the mixture of databases named above; the
clock skew check shows the rest.

Clock skew and insertion delay
------------------------------

.. code-block:: text

    engine slow: the clock enters at 0.215 ns (the SDC's driving cell on clk), so the engine's own insertion is 1.958/2.276/2.503 ns min/mean/max
    engine slow view: clock tree path delays max 1.917 to 1.917 ns, min 1.521 to 1.521 ns
    top slow top registers: 12063 pins, insertion min/mean/max 4.921/5.366/7.049 ns, skew 2.129 ns
    top slow u_engine0: clock enters at 4.057 ns; with the engine's own mean insertion of 2.276 ns that gives 6.333 ns, measured flat 6.582 ns (difference +0.249 ns)
    top slow u_engine0: with the view's longest clock tree path that gives 5.974 ns (difference to flat +0.608 ns)
    top fast: 561 clock-gate groups, widest spread 0.943 ns (clock root, 2001 registers)

The top's tree spreads its own registers over 2.1 ns at the slow corner,
and the 2,001 registers on the ungated root over 0.94 ns at the fast one.
That spread, not the paths' logic, sets the top's hold misses, and the hold
repair made against it (delay cells on the worst setup path) costs setup.

Idle power
----------

.. code-block:: text

    full: standard cells 873.103 mW (sequential 223.582, combinational 488.353, clock 161.393), memories 58.792 mW
    idle: standard cells 77.234 mW (sequential 34.216, combinational 2.636, clock 40.399), memories 51.584 mW
    idle / full standard-cell power at the typ corner: 77.234 / 873.103 mW = 8.85% (limit 15%)

Activity comes from a simulation of the RTL (register outputs), and 51 top
registers found no simulated net; the rest of the pins take propagated
activity. The engines are those of run 9, so the ratio is an estimate for the
engine with scan chains.

Scan shift
----------

All 14 chains (2 in the engine alone, 12 through the top with the engine
netlists linked in) shifted a pattern through intact. The top model took
389 s to build.

Not run
-------

The four-state reset simulation and the floorplan and scan check were not
rerun on these databases (their last results are in "Own checks: first
runs"), and none of these checks has run on a routed engine with scan chains.
