Top clock tree balanced on a global route
=========================================

The top's tree stage delays every register and memory clock pin to the
engine registers' mean arrival (record "Top clock tree built to the insertion
plan"). Until now the delay cells were sized on placement estimates. On those
estimates the trunk reached the engine pins at 2.18 ns, and on the routed
wires at 1.62 ns, so the target fell by about 0.5 ns after routing while the
register tree's branches each moved by their own amount. At the global-route
stage of the top on the engine at 58%, 9,530 of 12,063 top registers stayed
within 0.25 ns of the target on a new global route of that stage.

Change
------

``flow/fbc_top/clock.tcl`` now routes the design globally once the tree
builder returns and the gates have moved to their trees' roots. It uses the
global-route stage's layers, layer adjustments and congestion bound
(``-allow_congestion -congestion_iterations 12``). The target and every
balancing pass are timed with ``estimate_parasitics -global_routing``. Each
pass adds its delay cells inside ``global_route -start_incremental`` and
``-end_incremental`` and legalizes them first, so the next pass times them on
their own routes. Three passes are run instead of two. The script then returns
to placement estimates for the stage's repairs, because the tree builder's
clock net repair stopped with ``EST-0104`` on the global route's parasitics.

Runs
----

Both runs start from the same ``4_place.odb`` (copied build, engine planning
views from ``abstract_plan``). "Before" is the copied build's ``5_cts`` and
``5_grt``. "After" ran the tree and global-route stage scripts directly with
2 threads. The tree stage took 10 minutes at 2.6 GB and the global-route
stage 42 minutes at 2.6 GB.

The balancing passes on the tree stage's own route:

.. code-block:: text

    cts: engine pins at 1.712 ns, view insertion 2.548 ns, register target 4.260 ns
    cts: tree as built, registers and memories at 1.629 to 4.641 ns, mean 3.308 ns
    cts: pass 1, 484 delay cells, ... at 3.760 to 4.610 ns, mean 4.232 ns, ..., 11078 of 12078 within 0.25 ns
    cts: pass 2, 343 delay cells, ... at 3.783 to 4.611 ns, mean 4.272 ns, ..., 11853 of 12078 within 0.25 ns
    cts: pass 3, 164 delay cells, ... at 4.108 to 4.638 ns, mean 4.283 ns, ..., 11897 of 12078 within 0.25 ns

The late sinks (up to 4.64 ns) hang below ``u_gate_rx_analysis`` and
``u_gate_ref_analysis``. They were already late as built, and a delay cell
cannot make them earlier.

Results at global route
-----------------------

``scripts/clock_arrival.tcl`` measured each global-route database in two
ways. Without ``ARRIVAL_GLOBAL_ROUTE``, it reads the route saved with the
database, which is the one the stage repaired on and detailed routing follows.
With ``ARRIVAL_GLOBAL_ROUTE=1``, it routes the database again from scratch,
as the earlier records did. The slack figures hold ``test_mode`` at 0, with
setup at the slow corner and hold at the fast corner.

Arrival by unit on the saved route, late rising at the slow corner,
min / mean / max in ns:

====================  ======  =====================  =====================
Unit                  Pins    Before                 After
====================  ======  =====================  =====================
top level             2,162   4.168 / 4.360 / 4.984  4.093 / 4.290 / 4.649
u_rx_analysis         2,743   4.238 / 4.488 / 4.991  4.038 / 4.280 / 4.592
u_ref_analysis        2,743   4.314 / 4.540 / 5.070  4.171 / 4.310 / 4.545
u_synthesis           2,305   4.099 / 4.267 / 4.428  4.103 / 4.227 / 4.449
u_scheduler           1,634   4.155 / 4.383 / 4.657  4.160 / 4.275 / 4.555
u_crossbar            476     4.208 / 4.332 / 4.527  4.126 / 4.312 / 4.504
SRAM clock pins       15      4.272 / 4.484 / 4.654  4.181 / 4.301 / 4.453
engine clk pins       4       1.632 / 1.635 / 1.637  1.635 / 1.671 / 1.707
engine registers      \       3.639 / 4.183 / 4.185  3.641 / 4.219 / 4.255
====================  ======  =====================  =====================

=================================================  ==================  ==================
Figure                                             Before              After
=================================================  ==================  ==================
saved route: registers within 0.25 ns              6,886 of 12,063     11,700 of 12,063
saved route: top minus engine registers' mean      +0.232 ns           +0.060 ns
saved route: setup WNS / TNS, ns                   -1.144 / -368.45    -1.544 / -325.52
saved route: hold WNS / TNS, ns (fast)             -0.073 / -1.25      -0.014 / -0.04
saved route: hold WNS, ns (slow)                   +0.040              +0.116
new route: registers within 0.25 ns                9,530 of 12,063     8,125 of 12,063
new route: top minus engine registers' mean        +0.181 ns           +0.188 ns
new route: setup WNS / TNS, ns                     -1.006 / -446.95    -1.668 / -351.32
new route: hold WNS / TNS, ns (fast)               -0.119 / -0.58      -0.209 / -16.28
hold buffers added by the global-route stage       997                 14
delay cells in the tree                            1,167               991
clock buffers, inverters and delay cells           6,078               5,905
=================================================  ==================  ==================

The stage's own figures, with ``test_mode`` free, are setup -1.544 ns
(TNS -377.36 ns) and hold -0.014 ns, against -1.144 ns (TNS -497.43 ns)
and -0.073 ns before. The route had no overflow.

On the saved route the balance holds. 11,700 registers stay within 0.25 ns of
the engine registers' mean, against 6,886, and the global-route stage's hold
repair adds 14 buffers instead of 997. Setup TNS improves by 43 ns, but
setup WNS is 0.40 ns worse. Before, the worst setup path on the saved route
ran from ``u_ref_analysis.held_part_re[1][2]`` to ``ref_bin_data[28]``
(-1.144 ns, 0.43 ns of skew against it). After, it runs from
``u_rx_analysis.state[1]`` to ``u_rx_analysis.multiplier_x[3][3]``
(-1.544 ns), the path that the new route showed at -1.006 ns before. Its
skew fell from 0.52 to 0.49 ns. The stage's hold repair
(``-allow_setup_violations``) put two ``dlygate4sd3_1`` on it (``hold63882``
and ``hold63883``, 0.70 ns each), where it had put one before. After setup
repair, the stage had read -0.934 ns with ``test_mode`` free.

On a new route of the finished database the balance does not hold, and
8,125 registers stay within the window. The top registers move by +0.1 to
+0.3 ns against the saved route. The change lies in the upper nets of the
register tree. ``clknet_2_1_0_clock_register_root_net`` (five loads, among
them ``clkbuf_leaf_3_clock_register_root_net`` above ``u_gate_rx_analysis``)
carries 0.403 pF on the route of the tree stage and 0.436 pF on the new
route. The slew at its far loads rises from 0.45 to 0.66 ns, and
``u_gate_rx_analysis``'s clock pin is reached 0.19 ns later
(``u_gate_ref_analysis``: 0.24 ns). The second route sees the congestion of
the stage's repairs (972 buffers from ``repair_design``, 374 from setup
repair), and these long clock nets take other paths. The root gates' own
output nets are the same on both routes (0.057 pF at 0.369 ns of slew for
``u_gate_rx_analysis``, 0.084 pF at 0.532 ns for ``u_gate_ref_analysis``).
A buffer at the gate outputs would therefore not remove this shift, and it
was not tried.

Open
----

* The balance rests on the route that the tree stage makes. It holds on the
  route that the global-route stage saves. Any route made later, such as a
  new global route after further repairs, moves the gated filterbank
  branches by up to 0.3 ns, because the register tree's upper nets carry up
  to 0.44 pF with 0.45 to 0.66 ns of slew. Shorter upper nets in the
  register tree would make the balance less sensitive to the route.
* The tree stage still repairs setup and hold on placement estimates. On
  those estimates the route-balanced tree looks skewed, and that stage
  added 2,274 hold buffers (2,243 before).
* The worst setup path gets 1.4 ns of hold delay from the global-route
  stage's hold repair. The two delay cells serve the hold paths from
  ``u_scheduler.u_history_writer.rx_finished`` and ``rx_held`` to
  ``rx_bin_band[2]``. At the fast corner, the launch clock arrives at
  1.755 ns behind three delay cells, and the capture clock at 2.338 ns behind
  ``u_gate_rx_analysis``, a delay cell and a ``buf_4`` at the clock pin. The
  balance is made at the slow corner only. On the saved route those hold
  paths have +0.393 and +0.272 ns of slack, so the cells are larger than the
  final route needs.

Not run
-------

The rebalancing at the global-route stage (removing delay cells above late
nodes and adding them above early ones) was not run. Detailed routing,
extraction, flat timing and sign-off were not run on this tree. The copied
build's tree stage was not measured on a route of its own, so the tree-stage
comparison has no "before" figure. A new route of the new tree stage read
11,810 of 12,063 registers within 0.25 ns and setup -2.530 ns, ahead of the
global-route stage's slew repair. All figures rest on the engine's planning
views and on global-route parasitics at the slow and fast corners, and they
are estimates.

Top rebuilt on the engine's new planning views
----------------------------------------------

The top was then rebuilt in the main build folder (``make BLOCK=fbc_top
THREADS=6 grt``) on the planning views of the engine whose global route holds
55% of Metal2 back (record "Engine at 58%"), with three more changes, each
for a cause read in the reports:

* The engine's views are written from the functional constraints as
  written, with ``scan_en`` and ``test_mode`` held at 0
  (``flow/stages/abstract.tcl``). The stages leave both free, and views
  written that way carried the engine's reset bypass leg, which the top
  never uses in ``func``.
* With ``test_mode`` free at the tree and global-route stages, ``rst_n``
  reached every top reset pin through the reset bypass mux at 7.5 ns and
  read -0.922 ns of recovery at global route, the stage's worst path. The
  top's flow now drops that leg (``flow/fbc_top/clock.tcl``; the reason is
  in the constraints document, section "Test modes").
* Hold repair at global route may no longer break setup. In the first
  rebuild (tree balanced on placement estimates) setup repair left
  -0.185 ns, then hold repair put five ``sg13g2_dlygate4sd3_1`` on a
  ``u_synthesis`` path (``stage_word[2][0]`` to ``out_entry[6][21]``,
  0.65 to 0.76 ns each) and the stage ended at -3.133 ns.

The stage figures below time the design as the flow does (``scan_en`` and
``test_mode`` free, the bypass leg dropped once that change was in).

=====================  ===========  ===========  ===========
Stage                  Setup WNS    Setup TNS    Hold WNS
=====================  ===========  ===========  ===========
4_place                +0.016 ns    0 ns         -0.605 ns
5_cts, first rebuild   -0.371 ns    -0.70 ns     +0.049 ns
5_grt, first rebuild   -3.133 ns    -891.60 ns   -0.131 ns
5_cts                  -0.404 ns    -0.75 ns     +0.067 ns
5_grt                  -0.207 ns    -8.86 ns     -0.155 ns
=====================  ===========  ===========  ===========

The placement read -1.134 ns on the earlier views and +0.016 ns on these.
On the tree stage's own global route, the third balancing pass left 12,032
of 12,078 sinks within 0.25 ns of the target of 4.422 ns (engine pins at
1.658 ns, view insertion 2.764 ns). At global route, setup repair took the
design from -1.457 ns to -0.196 ns, and hold repair with setup kept found
872 endpoints and put in 17 buffers (``RSZ-0064``: not every hold check
within the margin). The worst hold path left is an input,
``ref_data[31]`` into ``u_ref_ingress.spare_data[31]`` at the fast corner
(-0.155 ns), whose setup budget leaves no room for a delay cell. The worst
setup path starts at ``u_rx_analysis.product[2][1]``. The stage took about
40 minutes at 6 threads.

The delay cells' corner ratios were read from the kit's Liberty (an
unloaded output at 10 fF, 80 ps input slew): ``sg13g2_dlygate4sd3_1``
0.654 / 0.424 / 0.295 ns at the slow, typical and fast corners,
``sg13g2_dlygate4sd1_1`` 0.281 / 0.188 / 0.130 ns and ``sg13g2_buf_2``
0.142 / 0.102 / 0.073 ns. A pad of delay cells and a pad of buffers sized
alike at the slow corner differ by about 0.04 ns in 0.65 ns at the fast
corner, so the cell type explains little of the 0.58 ns of fast-corner skew
found above. The wire share of each branch, which does not scale with the
corner, was not measured.
