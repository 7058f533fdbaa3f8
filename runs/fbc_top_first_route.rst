First routed top
================

The top of record "Top floorplan for global routing" (RTL of commit f0501ec,
run c: placed at +0.001 ns, tree stage at -1.768 ns), taken on through global
route, detailed route and extraction. The engine views were those of the
engine's global-route stage without scan chains (the LEF is the same from
every engine stage; the Liberty has no arcs on ``scan_out``).

Global route
------------

``make BLOCK=fbc_top THREADS=8 grt`` with the antenna repair allowed to keep
the overflow (it had stopped with GRT-0232) and a slew and capacitance
repair (``repair_design``) on the routed lengths, which mended 314 nets
with 450 buffers. The top's timing was not repaired at this stage.

.. code-block:: text

    route: 1114 diodes at hardened block pins and the gates they drive
    Total          7094969       1373926           19.36%             2 /  0 /  9
    [INFO GRT-0015] Inserted 364 diodes.
    grt: setup_wns_ns -3.524
    grt: setup_tns_ns -1178.40
    grt: hold_wns_ns -0.632
    grt: cells 114692

Detailed route
--------------

``make BLOCK=fbc_top THREADS=8 route``: 0 violations after the third pass,
and two antenna rounds in the same session left 0 antenna nets, in 37
minutes (15:23 to 16:00).

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Extracted (``make BLOCK=fbc_top finish``, slow and fast corners on the
SPEF the stage extracts):

.. code-block:: text

    finish: setup_wns_ns -3.234
    finish: setup_tns_ns -809.98
    finish: hold_wns_ns -0.599

Sign-off, partial
-----------------

``signoff run signoff/fbc_top.toml -j 6 --only
timing,placement,macros,grid,routing,antenna`` (35 minutes; the engine's
GDS was then still the one without scan chains, so no layout-versus-GDS
check was run):

====================  ======  =====================================================================
Check                 Result  Worst item
====================  ======  =====================================================================
placement             pass
antenna               pass    note: the engine's inputs are not checked (no ANTENNAGATEAREA in its LEF)
grid                  pass
parasitics            pass
corners               pass
exceptions            pass
sdc                   pass
macros                pass
routing               pass
electrical            fail    SCE of the clock gates at 10.97 ns of slew (``test_mode`` unbuffered:
                              the flow held it constant); 87 pins over 300 fF, worst 440.5 fF
slack                 fail    setup -4.095 ns (``d_full[12]`` to a clock gate's GATE, 1,214 of
                              25,612 endpoints); hold -0.870 ns slow, -0.582 ns fast (729
                              endpoints, scan and bank paths); recovery -1.282 ns (reset tree)
constrained           fail    ``scan_out[7:0]`` unconstrained: the engine view has no arcs on them
clocks                fail    port skew 0.784 ns (at most 0.5) at ``bank_rsp_data[250]``; clock
                              slew 371.77 ps (at most 150) at the typical corner, 39 pins
====================  ======  =====================================================================

Causes read from the paths: the worst setup path runs through a
``nor2_1`` driving 0.204 pF at 2.58 ns of slew, an ``inv_1`` driving
0.223 pF and a ``nor2_1`` driving 0.112 pF into a clock gate's enable
(6.2 ns in three cells), with the clock gate at 4.24 ns of insertion
against 5.35 ns at the launching register. The second pass repairs setup,
hold and slew at global route (they were skipped on the top while its
route had thousands of overflows), with ``test_mode`` free in the flow.

Gate-level simulation, partial
------------------------------

``signoff run signoff/fbc_top.toml -j 6 --only gatesim`` on the same
database (288 s): 22 of 24 items pass. The bench's test-mode run fails on
both netlists, from every start (three random, all ones):

.. code-block:: text

    fail synth/case=back_to_back,pace=sat,test_mode: ... cycle 301: inputs ready 293 cycles after the reset, expected 257
    fail final/case=back_to_back,pace=sat,test_mode: ... (the same)

In test mode the reset bypasses the synchronizer, so the RTL raises the
input ready 257 cycles after the reset (the memory clear and one cycle);
both netlists take 36 cycles more. The cause is not found yet. One
difference between RTL and netlist in test mode is that synthesis turns
register enables into clock gates whose SCE is ``test_mode``, so that in
test mode those registers load every cycle; this is a lead, not a finding.

Picture
-------

``runs/fbc_top_routed.png`` (``flow/stages/image.py`` on this run's
``6_final.def``; the engines are drawn as empty outlines):

.. image:: fbc_top_routed.png

Second pass, not finished
-------------------------

With the repairs at global route that this record called for (commit
e326a4d and those before it: ``test_mode`` free in the flow, a 1.0 ns flow
slew limit, setup repair on the worst fifth of the endpoints, hold repair
at a setup cost), the top's tree stage read -1.255 ns (TNS -845 ns, hold
+0.058 ns; engine views still without scan arcs). At global route the
slew repair mended 1,156 nets with 1,539 buffers in about 35 minutes on one
thread, and setup repair took the routed estimate from -3.481 ns to
-1.643 ns (TNS -1,687.6 to -1,054.6 ns); hold repair then found 1,523
endpoints and was still running when this record was written. The first
attempt of this pass stopped in the rebuffer-chain removal after setup
repair (GRT-0229, an edge usage of 65535 in the incremental route), which
the top now leaves out at global route.
