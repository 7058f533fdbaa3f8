Top clock tree built to the insertion plan
==========================================

The top's clock now runs from the ``clk`` pin on the south edge through a
trunk of ``sg13g2_buf_16`` to a root gate beside each engine's clock pin, and
the tree builder builds only the register tree and the gated branches below
the trunk. Every register and memory clock pin of the top is then delayed to
the engines' register arrival, which is the engine pins' mean arrival plus the
clock tree path of the engine's slow view. The script is
``flow/fbc_top/clock.tcl``; it finds the gates, the engines and the clock pin
by query and runs inside the tree stage, so the stage script that the engine
shares is unchanged.

Tree
----

The tree stage takes these steps, in this order:

1. Each clock gate is sorted by what its output clocks: an engine (engine gate),
   other gates or a memory (branch gate), or registers only (leaf gate). On this
   netlist that gives 4 engine gates, 3 branch gates and 164 leaf gates.
2. Branch and leaf gates move to the centroid of the pins they clock (367.8 um
   on average).
3. Each engine gate is put 24 um from its engine's clock pin, on the spine side,
   and drives the pin through a ``buf_16`` 12 um from it. The pin carries
   0.264 pF in the routed view, and the ``slgcp_1`` alone took about 1 ns to
   drive it.
4. The trunk runs north from the clock pin to the level midway between the
   engines' clock pins, west to the middle of the spine, then to each side
   and up or down to each gate, with a ``buf_16`` every 800 um. The register
   tree's root buffer hangs on the trunk's centre with every other sink.
5. ``clock_tree_synthesis -clk_nets`` builds the register tree and every gated
   net except the engines'. Buffers are repeated every 400 um, not 100.
6. Once the builder returns (a trace on the command, ahead of the stage's
   timing repair), a gate that the builder cloned gets its original's clock,
   each gate moves to the roots of the trees it drives, and the sinks are
   balanced. Each clock node takes the least lead on the target of the nodes
   below it, and the lead of the sinks it drives itself, as a chain of
   ``dlygate4sd3_1``, ``dlygate4sd1_1`` and ``buf_2`` at its input, less what
   the nodes above it took. Memories that share a leaf net with gates take the
   rest at their own pins. Two passes are run, with a tolerance of 0.10 ns.

Measure a stage with ``scripts/clock_arrival.tcl`` (``ARRIVAL_STAGE=5_cts``,
``FLOW_BLOCK_VIEWS=abstract`` for the routed engine views). It writes
``reports/STAGE.arrival.txt`` with the arrival by unit, the slack with the
constraints as written (``test_mode`` at 0) and as the flow times them
(``test_mode`` free), the worst setup and hold paths with their clock paths,
and the number of buffers, inverters and delay cells between the clock pin
and the sinks. With ``ARRIVAL_GLOBAL_ROUTE=1`` it routes the tree stage
globally first, as the global-route stage does, but without that stage's
repairs. It fails when a clock pin has no clock, as it did on the first tree
(three ``u_rx_ingress`` registers behind the unconnected clone).

Engine insertion
----------------

The target comes from the engine view that the session reads. The views were
checked against the engine's own routed timing of the first pass's engine
(1,343 um die; ``scripts/clock_skew.py --levels engine --corners slow`` on its
``6_final.v`` and ``6_final.slow.spef``):

===============================================  ========  ========  ========
Slow corner, from the engine's clk pin, ns       Min       Mean      Max
===============================================  ========  ========  ========
engine's own routed insertion                    2.503     2.764     2.941
routed view (``abstract``) clock tree path       2.271               2.715
planning view (``abstract_plan``)                1.602               2.070
===============================================  ========  ========  ========

The routed view's longest arc is 0.05 ns under the engine's own mean, so the
script takes that arc as the engine registers' mean. The planning views in
this build are those of an earlier engine, written before the abstract stage
read the extraction back, and lie 0.7 ns under it. The tree and global-route
runs below were therefore run with the routed views (``FLOW_BLOCK_VIEWS=abstract``),
and the copied build's tree and global route were timed again on the same
views for the tables. The engine's own insertion is 2.76 ns on average, over
the plan's 2.4 ns.

Runs
----

Each run started from the placement of the third routed top
(``4_place.odb``, copied with its build), and ran the stage scripts directly,
as make runs them, with 4 threads: make would have restarted from synthesis,
because the synthesis stamp of the copied build had been rewritten by a newer
synthesis setup. Run A had the trunk and balancing, run B added the clone's
clock, and run C moved the gates to their trees' roots.

Arrival by unit
---------------

Late arrival at the slow corner, min / mean / max in ns. "Before" is the
copied build, timed again on the routed views. The tree stage's figures use
parasitics estimated from placement; the routed figures come from a global
route of the tree stage without the global-route stage's repairs
(``ARRIVAL_GLOBAL_ROUTE=1``), for both trees alike.

====================  ======  =====================  =====================
Unit                  Pins    Before, 5_cts          Run C, 5_cts
====================  ======  =====================  =====================
top level             2,162   5.130 / 5.477 / 6.255  4.910 / 5.064 / 5.467
u_rx_analysis         2,743   5.486 / 5.689 / 6.139  4.850 / 5.039 / 5.290
u_ref_analysis        2,743   5.565 / 5.713 / 5.960  4.863 / 5.030 / 5.182
u_synthesis           2,305   5.458 / 5.669 / 5.853  4.901 / 5.037 / 5.200
u_scheduler           1,634   5.144 / 5.867 / 6.127  4.907 / 5.061 / 5.232
u_crossbar            476     5.136 / 5.275 / 5.406  4.948 / 5.070 / 5.205
SRAM clock pins       15      5.665 / 6.011 / 6.292  4.977 / 5.064 / 5.153
engine clk pins       4       4.406 / 4.578 / 4.719  2.358 / 2.362 / 2.367
engine registers      \       6.677 / 7.293 / 7.434  4.629 / 5.078 / 5.082
all top registers     12,063  5.130 / 5.660 / 6.255  4.850 / 5.045 / 5.467
====================  ======  =====================  =====================

====================  ======  =====================  =====================
Unit                  Pins    Before, routed         Run C, routed
====================  ======  =====================  =====================
top level             2,162   5.277 / 5.779 / 6.589  4.393 / 4.796 / 5.499
u_rx_analysis         2,743   5.519 / 5.760 / 6.715  4.365 / 4.547 / 4.933
u_ref_analysis        2,743   5.468 / 5.659 / 5.914  4.343 / 4.534 / 4.776
u_synthesis           2,305   5.185 / 5.394 / 5.588  4.458 / 4.645 / 4.781
u_scheduler           1,634   5.464 / 5.710 / 6.442  4.529 / 4.766 / 5.299
u_crossbar            476     5.460 / 5.910 / 6.589  4.666 / 4.864 / 5.499
SRAM clock pins       15      5.407 / 5.935 / 6.348  4.479 / 4.816 / 5.164
engine clk pins       4       4.080 / 4.301 / 4.586  1.852 / 1.906 / 1.959
engine registers      \       6.351 / 7.016 / 7.302  4.123 / 4.621 / 4.674
all top registers     12,063  5.185 / 5.670 / 6.715  4.343 / 4.650 / 5.499
====================  ======  =====================  =====================

The engine registers' row is the engine pins plus the view's arcs (min arc for
the minimum, max arc for the mean and maximum). At the tree stage the top
registers' mean lies 0.03 ns before the engine registers' mean, every unit
mean lies within 0.05 ns of it, and 12,055 of the 12,063 top registers arrive
within 0.25 ns of it; before, none did, and the engines' registers came
1.63 ns after the top's. On routed wires the trunk is faster (1.91 ns to the
engine pins), the two means stay 0.03 ns apart, the unit means spread from
4.53 to 4.86 ns, and 11,363 registers stay within 0.25 ns. The filterbank path
that missed by 2.46 ns in the third routed top (``group_part_im`` to
``rx_bin_data``) now launches 0.71 ns after its capture register on routed
wires, against 1.70 ns.

Slack and clock buffers
-----------------------

Setup at the slow corner, hold at the fast and slow corners, in ns. The
stage's own figures time the design as the flow does, with ``test_mode`` free;
the others come from ``scripts/clock_arrival.tcl`` with ``test_mode`` at 0, as
sign-off holds it. With ``test_mode`` free, ``rst_n`` reaches the registers'
resets through the reset synchronizer's test bypass, and those recovery
paths (up to -1.9 ns) fill the flow's setup figures. Clock buffers count the
buffers, inverters and delay cells between the clock pin and the sinks.

=====================================  ==================  ==================
Figure                                 Before              Run C
=====================================  ==================  ==================
5_cts, stage: setup WNS / TNS          -2.104 / -1,518.92  -1.939 / -1,196.03
5_cts, stage: hold WNS (fast)          +0.080              +0.078
5_cts: setup WNS / TNS                 -1.974 / -321.61    -1.203 / -38.51
5_cts: hold WNS / TNS, fast            -0.686 / -114.56    +0.078 / 0
5_cts: hold WNS / TNS, slow            -1.156 / -101.11    +0.048 / 0
5_cts: clock buffers                   6,812               5,937
5_cts: hold buffers inserted           1,372               2,179
5_cts: cell area, um2                  1,962,196           1,848,852
routed tree: setup WNS / TNS           -4.550 / -1,610.34  -2.551 / -780.91
routed tree: hold WNS / TNS, fast      -0.599 / -137.48    -0.509 / -30.28
routed tree: hold WNS / TNS, slow      -0.797 / -81.74     -0.510 / -16.86
5_grt, ahead of repair: setup WNS/TNS  -4.120 / -2,262.14  -2.403 / -1,157.54
5_grt, stage: setup WNS / TNS          -1.672 / -1,030.17  -1.247 / -637.21
5_grt, stage: hold WNS (fast)          -0.354              -0.190
5_grt: setup WNS / TNS                 -1.662 / -580.64    -0.856 / -281.90
5_grt: hold WNS / TNS, fast            -0.408 / -22.16     -0.188 / -0.76
5_grt: hold WNS / TNS, slow            -0.802 / -38.52     +0.050 / 0
5_grt: cell area, um2                  2,013,100           1,903,150
=====================================  ==================  ==================

At global route after the stage's repairs, the top registers span 4.38 to
5.58 ns (mean 4.70) against the engine registers' 4.60, with 10,736 of them
within 0.25 ns, and the worst setup path (-0.856 ns) is the enable of the
inferred gate ``_293790_`` from ``u_scheduler.u_history_writer.ref_read[1]``.

The "before" stage figures were timed on the planning views, which hid the
engine boundary: on the routed views the copied tree misses hold by 1.16 ns.
Run C's 1,041 delay cells replace the 23 stages of ``buf_16`` that the tree
builder had put on the register tree, and 5,937 clock cells replace 6,812.
Hold repair inserted more buffers (2,179 against 1,372), since the copied
tree stage had repaired hold on the planning views. The worst setup path of
run C's tree stage is the enable of ``u_gate_ref_analysis`` from
``u_rx_analysis.held[4]``: the branch gates are clocked at 2.4 to 3.6 ns,
at 2.4 to 3.0 ns at their clock pins, ahead of their registers, because each
has a late gated branch below it that no delay may go above.

What did not work
-----------------

* 0.7 ns to the engine pins. The west engines' pins lie 4.26 mm of Manhattan
  wire from the clock pin. On the tree stage's estimate (2.49 ohm and 0.14 fF a
  um for clock wires) a ``buf_16`` stage took 0.10 ns at 250 um and 0.24 ns at
  800 um, and the trunk reached the pins at 3.16 ns (250 um), 2.49 ns (500 um)
  and 2.42 ns (800 um); the engine gate and its pin buffer take 0.45 ns of
  that. At 800 um it is 2.36 ns on the estimate and 1.91 ns on routed wires.
  Reaching 0.7 ns needs the clock pin beside the engines or the trunk on the
  top metals, which this floorplan's routing (Metal2 to Metal5) does not give.
* A ``buf_16`` behind each branch gate and each gate of more than 64
  registers, so that the gates drive their trees' roots harder: the latest
  register as built rose from 5.58 to 5.96 ns, and it was dropped. Moving the
  gates to their trees' roots after the tree (run C) took the latest routed
  register from 6.00 to 5.50 ns instead.
* The tree builder with ``-clk_nets`` clones a gate of many registers
  (``clone_1__293849_``) and leaves the clone's clock pin open, so three
  ``u_rx_ingress`` registers had no clock in run A. The script now connects
  a clone to its original's clock net.
* The global-route stage. Run B's stopped after 41 minutes in its last
  incremental route (``GRT-0229``, a vertical edge usage of 65535 at gcell
  (322, 52), beside ``u_engine3`` at the die's east edge), after setup repair
  had removed 22 buffers; its repairs had reached setup -1.457 ns and hold
  -0.145 ns with ``test_mode`` free (the copied build: -1.656 and -0.385, with
  31 buffers removed and no error). Run C's stopped after 17 minutes with the
  same error at gcell (255, 188), under the north edge of ``u_engine1``, in the
  first pass of setup repair, whose first move removes buffers. The cause was
  not found. Run C's stage with that move left out
  (``repair_timing -skip_buffer_removal`` in a scratch copy of the stage
  script, saved as ``5_grt_trial.odb``) ran through in 39 minutes at 2.7 GB;
  its figures are run C's 5_grt rows above. The shared stage script is
  unchanged.
* A first trunk trial timed the trunk with no wire load: the estimate gives a
  clock net no parasitics until the clock is propagated, so
  ``set_propagated_clock`` must come before ``estimate_parasitics``.

Open
----

* Gate enables lose the time by which a gate is clocked ahead of its
  registers: the engine gates' clock pins are reached at about 1.9 ns on the
  tree stage's estimate, 3.2 ns before the registers that drive their
  enables, and the branch gates' at 2.4 to 3.0 ns.
  This needs either enable registers clocked from the trunk or the enables
  launched a cycle earlier.
* The balance is made on the tree stage's estimate and is not made again
  after global routing; 1,327 registers leave the 0.25 ns window there.
* The global-route stage stops at ``GRT-0229`` on this tree unless setup
  repair keeps its buffers; the stage script, shared with the engine, would
  need ``-skip_buffer_removal`` for the top.
* The engine's own insertion (2.76 ns on average, 2.94 ns at most) is over
  the plan's 2.4 ns, and the planning views in this build lie 0.7 ns under it.
  The runs read the routed views; the flow's stages read the planning views,
  so the new engine's planning views must be written with the abstract stage
  that reads the extraction back before the tree is built on them.
* Not run: detailed routing, extraction, flat timing and sign-off on this
  tree, and no layout picture was made.
  Each OpenROAD session used 4 threads; the tree stage took 9.5 to 10.5
  minutes at 1.74 GB, an arrival report 1 minute at 1.9 GB, and one with its
  own global route 2.5 to 3.5 minutes at 2.3 GB.

On the engine at 58%
--------------------

The top was placed again around the engine at 58% (record "Engine at 58%"):
the floorplan script sizes the die from the engine's LEF, 4,832.64 x
3,020.22 um (14.60 mm2, utilization 0.103 at the floorplan). Its planning
views now come from the engine's global route with routed wire estimates
(``flow/stages/abstract.tcl``), which put the engine's clock tree path at
2.007 to 2.548 ns against 1.602 to 2.070 ns on placement estimates. In the
main build, 6 threads, with the tree script of run C:

.. code-block:: text

    cts: engine pins at 2.184 ns, view insertion 2.548 ns, register target 4.732 ns
    cts: tree as built, registers and memories at 2.017 to 4.748 ns, mean 3.701 ns
    cts: pass 2, 556 delay cells, registers and memories at 4.476 to 4.861 ns, mean 4.692 ns, target 4.732 ns

``scripts/clock_arrival.tcl`` on that tree stage (slow corner, placement
estimates):

====================  ======  =====================
Unit                  Pins    5_cts, ns
====================  ======  =====================
top level             2,162   4.594 / 4.712 / 4.979
u_rx_analysis         2,743   4.494 / 4.703 / 4.852
u_ref_analysis        2,743   4.505 / 4.679 / 4.981
u_synthesis           2,305   4.476 / 4.702 / 4.857
u_scheduler           1,634   4.579 / 4.734 / 4.876
u_crossbar            476     4.624 / 4.718 / 4.865
SRAM clock pins       15      4.670 / 4.720 / 4.772
engine clk pins       4       2.178 / 2.184 / 2.190
engine registers      \       4.185 / 4.732 / 4.738
====================  ======  =====================

12,059 of the 12,063 top registers arrive within 0.25 ns of the engine
registers' mean, and the two means lie 0.028 ns apart. Setup reads
-1.367 ns (TNS -79.06 ns) with ``test_mode`` at 0 and hold +0.066 ns
(fast) and +0.078 ns (slow); the stage's own figures, with ``test_mode``
free, are -1.510 ns and +0.066 ns. The placement before the tree read
-1.134 ns on ideal clocks, because the views' clock-to-output arcs now carry
the engine's 2.5 ns of insertion. The global-route stage, with setup repair
keeping its buffers (``flow/fbc_top/clock.tcl``), ran through without
``GRT-0229`` in about 45 minutes and read setup -1.144 ns (TNS -497.43 ns)
and hold -0.073 ns with ``test_mode`` free. ``clock_arrival.tcl`` on it with
its own global route (``ARRIVAL_GLOBAL_ROUTE=1``):

====================  ======  =====================
Unit                  Pins    5_grt, ns
====================  ======  =====================
top level             2,162   4.123 / 4.343 / 4.938
u_rx_analysis         2,743   4.193 / 4.454 / 4.951
u_ref_analysis        2,743   4.123 / 4.338 / 4.738
u_synthesis           2,305   4.081 / 4.254 / 4.415
u_scheduler           1,634   4.146 / 4.376 / 4.694
u_crossbar            476     4.191 / 4.319 / 4.546
SRAM clock pins       15      4.254 / 4.441 / 4.718
engine clk pins       4       1.606 / 1.624 / 1.633
engine registers      \       3.613 / 4.172 / 4.182
====================  ======  =====================

On routed wires the trunk is faster (1.62 ns to the engine pins) and the top
registers' mean lies 0.181 ns after the engine registers' mean, with 9,530 of
12,063 within 0.25 ns. With ``test_mode`` at 0, setup reads -1.006 ns (TNS
-446.95 ns) and hold -0.119 ns at the fast corner (TNS -0.58 ns) and
-0.005 ns at the slow one. The third routed top read -1.662 ns and -0.408 ns
on its own tree at this stage. Detailed routing waits for the engine at 58%.
The picture ``runs/fbc_top_58_placed.png`` shows this database (cells and
macros from its DEF, drawn by ``flow/fbc_top/pictures.py layout``).
