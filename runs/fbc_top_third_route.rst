Third routed top: engine with scan chains, memory pin buffers, planning views
=============================================================================

The top rebuilt from synthesis (its setup file changed) with three changes:

* The engine's planning views (``make BLOCK=fbc_engine abstract_plan``), written
  from run 10g's global-route database of the engine with scan chains, for the
  floorplan, placement, tree, global route and detailed route; the finish stage
  reads the routed engine's views (``abstract/``). The top could so be placed
  while the engine routed.
* A ``sg13g2_buf_4`` beside each memory signal pin (``flow/fbc_top/place.tcl``,
  after timing-driven placement), for the second routed top's memory outputs at
  up to 120.7 fF against 64 and inputs at up to 1.035 ns of slew against 0.595.
* After the tree, a ``sg13g2_buf_4`` beside each register clock pin over
  150 ps of slew at the slow corner (``flow/fbc_top/repair.tcl``), for the 44
  register clock pins over sign-off's 150 ps at the typical corner.

``make BLOCK=fbc_top THREADS=5 grt``, then ``route``, then ``finish gds`` with
the routed engine of run 10g (391 routing violations left inside it), in a
separate worktree and build folder. Placement was held stopped for about
25 minutes while a sign-off DRC run needed the memory.

.. code-block:: text

    place: 1295 memory pins buffered
    eco: 30 register clock pins over 150 ps of slew at the slow corner buffered
    26799 2900 1873 8 0   (detailed route, 5 passes; antenna rounds 40 nets, then 1, then 0)

====================  =============  =============  =============  =============
Stage                 Setup WNS, ns  Setup TNS, ns  Hold WNS, ns   Cell area, um2
====================  =============  =============  =============  =============
4_place               -0.311         -0.73          -0.461         1,616,244
5_cts                 -2.104         -1,518.92      +0.080         1,962,196
5_grt                 -1.672         -1,030.17      -0.354         2,013,100
6_final (extracted)   -2.456         -195.22        -0.387         2,013,378
second top, 6_final   -2.805         -686.67        -0.363         2,026,919
====================  =============  =============  =============  =============

Global route started with no overflow (``GRT-0096``: 0 on every layer) and ended
its repairs with a little (``GRT-0115``); detailed routing cleared it. The
extracted TNS fell to 195 ns from 687 ns, and the worst setup path is now a
filterbank path rather than a path through hold delay cells:

.. code-block:: text

    Startpoint: u_rx_analysis.group_part_im[7]$_DFF_P_    clock network delay 6.612
    Endpoint: rx_bin_data[5]$_DFF_P_                      clock network delay 4.915
      u_rx_analysis.group_part_im[7]$_DFF_P_/Q  0.177 pF  1.118 ns slew
      _276846_/Y (sg13g2_xnor2_1)               0.088 pF  1.149 ns slew
    -2.456   slack (VIOLATED)

Of its 2.46 ns, 1.70 ns is the tree: the launch register sits on the
filterbank's gated branch, 1.7 ns behind the capture register on the
register branch. The tree stage's worst endpoints were the engines' ``rst_n``
inputs (-2.1 ns): the reset reaches them through a buffer tree of
``buf_1``/``buf_2`` with fanout 8 that repair built, about 0.45 ns a level.
Both point at the top's clock and reset distribution, not at its logic: a
tree whose gated and register branches have like structure (the register
branch carries 23 ``buf_16`` delay stages to match the engines' insertion
delay), and a reset synchronizer stage near each engine.

Not run on this database yet: sign-off, flat timing and the other own checks.

``runs/fbc_top_third_routed.png`` (``flow/stages/image.py`` on this run's
``6_final.def``, with the engine and memory LEFs; the engines show as their
outlines):

.. image:: fbc_top_third_routed.png
