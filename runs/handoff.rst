Hand-off views, their check and the bank latency on the top's netlist
=====================================================================

All figures here are development figures. They come from copies of the first
full pass's engine (after its eco stage, finished at 22:42) and of the third
routed top (finished at 15:19 with the engine after its antenna stage). Both
levels are being rebuilt, and the figures are taken again on the final
databases by the same commands.

Views
-----

The hand-off target copied the nominal SPEF alone and left the engine's
netlist and SPEF out of the top's folder, although the integration guide
promised them. ``scripts/handoff_views.py`` now writes the SPEF at the slow
and fast extremes from the nominal extraction with the flow's own
capacitance scales (1.12 and 0.88), and puts the engine's netlist and SPEF
beside the top's. Its slow and fast SPEF of the engine are byte-identical to
those that the finish stage reads back.

Make would have rebuilt both levels from synthesis, because the RTL has
changed since these databases were made, so the recipes ran directly: the
top's three abstract sessions (``flow/stages/abstract.tcl``, one corner
each, 70 to 81 s and 2.4 to 2.8 GB each) and ``handoff_views.py`` for each
level (1 s and 4 s).

==========================  =========================  ==========================================
View                        Before                     After
==========================  =========================  ==========================================
SPEF                        nominal only               slow (x1.12) and fast (x0.88)
Engine netlist and SPEF     engine folder only         also in the top's folder
Liberty                     three corners              three corners, checked against flat timing
LEF, GDS                    copied                     checked against the database
Checksums                   none                       ``manifest.sha256``
==========================  =========================  ==========================================

Check of the engine's views
---------------------------

``python3 scripts/handoff_check.py --block fbc_engine`` (71 to 75 s, six
``sta`` sessions two at a time) fails with 105 problems, all at the engine's
inputs. LEF and GDS agree with the database:

.. code-block:: text

    handoff_check: lef: 279 pins compared, 344 database rectangles on Metal3, Metal5; ok
    handoff_check: gds: 23 layers in use, 0 not in the kit's table sg13g2.lyp
    handoff_check: gds: 53 masters, 288691 instances in the database; 53 cells and 8 via cells placed in the top cell
    handoff_check: timing: slow: clock insertion flat min 2.160, mean 2.544, max 2.850 ns; view clock-tree arcs min 2.271, max 2.715 ns
    handoff_check: timing: slow: res_data (32) clock_to_output_max: flat 4.413 ns, view 4.411 ns, largest difference -0.002 ns at res_data[20] ok
    handoff_check: timing: slow: bank_rsp_data (96) hold: flat 1.960 ns, view 1.804 ns, largest difference -0.192 ns at bank_rsp_data[50] MISMATCH
    handoff_check: timing: slow: task_step (16) hold: flat 1.902 ns, view 1.615 ns, largest difference -0.304 ns at task_step[5] MISMATCH

The first run drove ``clk`` with the constraints' sg13g2_buf_4 on both
sides, and the outputs read 0.10 to 0.13 ns earlier on the view at the slow
corner: the view's clock-tree arcs are single values for an ideal edge,
written with the clock port undriven, and do not follow the slew of a driven
edge. Both sides now leave ``clk`` undriven, as the views are written.

The views carry no derate. Their clock-to-output arcs take the session's
derate as any cell arc does and agree with flat timing, but their setup and
hold arcs are not derated, so the inputs read optimistic. A run on a copy of
the constraints without derates shows this, and leaves a smaller difference
on bus bits and ``test_mode`` that is not traced yet.

================  ================  ===============================  ===============================
Corner            Outputs, largest  Inputs, setup (view - flat)      Inputs, hold (view - flat)
================  ================  ===============================  ===============================
slow              0.004 ns          -0.230 to +0.097 ns              -0.304 to -0.149 ns
typical           0.005 ns          -0.157 to +0.028 ns              -0.181 to -0.095 ns
fast              0.006 ns          -0.107 to +0.023 ns              -0.117 to -0.065 ns
slow, no derates  0.004 ns          +0.004 to +0.320 ns              -0.158 to -0.003 ns
================  ================  ===============================  ===============================

A negative difference is an optimistic view. The fast view holds fast arcs:
with the slow view put in its place, every output group fails at the fast
corner (``bank_req_bank`` by +2.812 ns).

Check of the top's views
------------------------

``python3 scripts/handoff_check.py --block fbc_top`` (35 s) compares its 136
LEF pins (221 rectangles on Metal3, Metal4 and TopMetal2) and GDS, and fails
twice:

.. code-block:: text

    handoff_check: gds: fbc_engine inside the top against build/handoff/fbc_engine/fbc_engine.gds: box (0, 0, 1343040, 1343040) and (0, 0, 1343040, 1343040), 567488 and 567682 shapes, 761437 and 761500 instances; DIFFERENT
    handoff_check: FAIL gds: the top cell's box (0,-1;5316.48,3322.62) reaches outside the die [0.0, 0.0, 5316.48, 3322.62]
    handoff_check: FAIL gds: the fbc_engine cell inside the top is not that of build/handoff/fbc_engine/fbc_engine.gds

The engine inside this top is the one after its antenna stage, not the one
after its eco stage, as expected of these copies. The shape outside the die
is the top's ``clk`` pin on Metal4, from -1 to +1 um on the south edge, in
the database, the LEF and the GDS alike. The top's Liberty is not compared,
since flat timing of both levels is the flat-timing check.

Self-test
---------

``--self-test`` counts a bad copy only when a problem names its own fault.
On the engine (87 s) all four fail as they must, and on the top the three
layout cases:

.. code-block:: text

    handoff_check: self-test: pin bank_req_bank[0] moved 0.84 um north in the LEF copy
    handoff_check: lef: bank_req_bank[0]: LEF [('Metal3', 1342440, 214940, 1343040, 215140)] against database [('Metal3', 1342440, 214100, 1343040, 214300)] (database units)
    handoff_check: self-test: LEF with a moved pin: FAILED as it must (lef: 1 pins differ in layer or rectangle from the database, first ['bank_req_bank[0]'])
    handoff_check: self-test: GDS with another top cell name: FAILED as it must (gds: top cells ['fbc_engine_copy'], expected only fbc_engine)
    handoff_check: self-test: GDS with a layer outside the kit: FAILED as it must (gds: layers not in the kit's table: 255/0)
    handoff_check: self-test: fast Liberty with the slow arcs: FAILED as it must (fast: bank_req_bank clock_to_output_max differs by +2.812 ns at bank_req_bank[0] (view against flat, tolerance 0.05 ns))
    handoff_check: self-test: 4 of 4 bad inputs failed the check

A first self-test caught only three of four: the moved pin's copy was
unchanged, since the LEF writes two spaces after RECT. The case now stops
when its edit changes nothing.

Pin order
---------

``python3 scripts/pin_order.py`` read the engine LEF of these views: 277
signal pins on Metal3 at the east edge at R0 and MX and at the west edge at
MY and R180, and 33 VDD and 34 VSS straps on Metal5. The table in the
integration guide comes from that LEF.

Bank latency
------------

``python3 tests/bank_latency/run_bank_latency.py --self-test --top-rtl
--top-netlist build/handoff/fbc_top/fbc_top.v --netlist-label "third routed
top, development copy" --doc doc/bank_latency.rst`` measures the 16 pairs in the crossbar bench and in the top's bench, case
``plan_change``, with a probe bound into each engine. The netlist is the
third routed top's (sha256 934f0d23042e), with the engine RTL in each engine. All three read 6
cycles on every pair, and both top runs return 18,144 reads and pass the
bench:

.. code-block:: text

    bank latency: building the top's bench on build/handoff/fbc_top/fbc_top.v in build/tb/bank_latency/top_netlist
    bank latency: run top_netlist
    bank latency: 18144 reads returned
    bank latency: engine 3 bank 0: 6 cycles
    bank latency top_netlist: PASS

The netlist's bench took 265 s to build (4.4 GB) and 3.8 s to run. A first
build on the kit's Verilog cell models stopped at cycle 1267 ("rx_ready and
ref_ready did not rise after the memory clear"); the cells now come from the
kit's Liberty and the clock gates from the scan test's models, as in the
scan test. The ``workload`` case gives each engine only three banks (engine
e never reads bank 3 - e), so the self-test runs it as the case that must
fail (12 of 16 pairs), beside an extra stage on engine 2 and bank 1 (7
cycles) and a wrong expected value.

Not run
-------

The views were not made through ``make handoff``, which would have rebuilt
both levels, and not from the final databases. The clock insertion table of
the integration guide is left for the final run. The top's Liberty is not
compared with flat timing here.
