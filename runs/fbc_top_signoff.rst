Top sign-off on the third routed top
====================================

The third routed top (``runs/fbc_top_third_route.rst``, engine of run 10g) was
judged by ``signoff run signoff/fbc_top.toml`` with ``--record``, in both modes
and all three corners, in two runs: every check but ``drc`` in one, and
``drc`` alone in the other. Finished again with the engine after its antenna
stage, it was judged the same way and then in one whole run with every check
(last section).


A single run of every check does not fit the machine's 48 GB. The command's
own process holds about 16 GB on this top, and the kit's DRC deck runs its
front-end, back-end and well tables as separate flat KLayout jobs of 6 to
20 GB. Both whole runs so far were stopped by the kernel's out-of-memory
killer: the one on the second routed top lost the command's process 18 minutes
in, and the one started on the third top at 08:25 lost it at 08:51, while its
DRC jobs ran on unsupervised (the front-end table was killed in turn at
09:23). The kit's extra rules, which had run for hours on the second top
without a result, are now left out of the top's runs (``extra_rules = false``
in ``signoff/fbc_top.toml``), as a release of over 10,000 cells leaves them out.

Every check but drc
-------------------

``signoff run signoff/fbc_top.toml --record -j 2 --only`` with every other
check, about 77 minutes beside an engine route and an engine gate-level run:

.. code-block:: text

    SIGNOFF FAIL fbc_top (not signed off): 22 passed; failed: gatesim; open: size,
    lvs, slack, clocks, electrical, levels; not applicable: frozen, rebuilt,
    faults, record; not run: drc

=============  ======  =====================================================
Check          Result  Figures and items
=============  ======  =====================================================
bench          pass    15 of 15; 18.713 Msps, 4590 ns, 4995 ns late
coverage       pass    9 of 9
mutants        pass    27 of 30 (90%), control 17 of 20 (85%)
equiv, rtl     pass    6 of 6, 7 of 7
crossings      pass    2 of 2
placement,     pass    3 of 3, 15 of 15, 7 of 7
macros, grid
routing        pass    0 router violations, 9.91 m of wire
antenna        pass    1 of 1
power          pass    439.6 mW (memories 281.5 mW, clock 70.4 mW)
ir             pass    3.4 mV (0.29%), ideal supplies on the TopMetal2 pins
lvs            open    12 of 13; the engine inside has no clean run of its own
slack          open    setup -3.082 ns (func, slow); hold -0.551 ns slow,
                       -0.408 typical, -0.404 fast, in both modes
clocks         open    port skew 0.541 ns (at most 0.5); slew 272.9 ps at the
                       typical corner on 35 register pins (at most 150)
electrical     open    3 outputs over 300 fF at the slow corner, worst
                       ``place54844/X`` 343.3 fF
size           open    74,903 logic cells against at most 48,000
gatesim        fail    11 of 24: the test-mode pair (listed), and 11 routed
                       runs from the second random start
levels         open    the engine's own run fails
=============  ======  =====================================================

The 11 new gate-level misses all stop at the first clock edge (3.75 ns) on the
engine RTL's assertion that the operand selects are one-hot, inside the routed
top's netlist, from the second random start only. The bench now drops its reset
an eighth of a period after the start, which mended the engine's own
gate-level runs (22 of 24 pass, the test-mode pair aside), but at the top the
engines' reset comes from the netlist's synchronizer, whose output can start
low and then never falls. In silicon the reset acts on its level; the engine's
assertions need a guard on its ``rst_n``. That is an RTL change, so it waits
for the next rebuild of both levels.

drc
---

``signoff run signoff/fbc_top.toml --record -j 3 --only drc``, started at
11:43, took 6,723 s:

.. code-block:: text

    FAIL  drc          3 of 6 items passed, 6723 s
            fail rule/M2.b: 252 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
            fail rule/M3.b: 16 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.'
            fail rule/M4.b: 4 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.'
            note: the kit's extra rules were not run: decks.extra_rules is false in a
            design of over 10,000 cells
    ERROR record       0 of 1 items passed, 0 s
            error run: the checks that ran gave no figure

The markers are exactly four times the engine's own M2.b 63, M3.b 4 and M4.b 1,
which come from the routing violations of run 10g, so they are taken to lie
inside the engines (the counts match; the places were not checked one by one).
The front-end and well tables have none. The back-end table alone took
3,074 s in the stopped whole run and about 45 minutes here. A drc run records no figure, so ``--record`` with drc
alone ends in an error on the record check; runs/signoff.csv keeps the figures
of the other run.

With the engine after its antenna stage
---------------------------------------

The third top, finished again with the routed views and GDS of the engine of
density 0.53 after its antenna stage (record "Third routed top: flat timing",
last section), was judged in the same two runs.

drc, ``signoff run signoff/fbc_top.toml -j 2 --only drc --out
build/signoff/fbc_top_v1_drc``, 15:25 to 17:35 (7,763 s, beside other runs):

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 7763 s
            fail pending/*: nothing fails under the pending row fbc_top:drc: remove the row
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The kit's deck finds nothing in the top's GDS: the markers of run 10g's routing
violations are gone with the engine, and the engine's own M3.d at its unread
``bank_rsp_valid`` pin does not appear at the top, where the top's wire to that
pin adds to its area. The run's only failure is the pending row, written before
the run, that had nothing left under it; the row is removed.

Every check but drc, ``signoff run signoff/fbc_top.toml --record -j 2 --only``
with every other check (``--out build/signoff/fbc_top_v1_checks``), 17:19 to
18:28:

.. code-block:: text

    SIGNOFF FAIL fbc_top (not signed off): 22 passed; failed: lvs; open: gatesim,
    size, slack, clocks, electrical, levels; not applicable: frozen, rebuilt,
    faults, record; not run: drc

=============  ======  =====================================================
Check          Result  Figures and items
=============  ======  =====================================================
bench,         pass    15 of 15, 9 of 9, 27 of 30 and 17 of 20 (2 of 2
coverage,              items)
mutants
equiv, rtl,    pass    6 of 6, 7 of 7, 2 of 2, 6 of 6
crossings,
structure
routing,       pass    6 of 6, 1 of 1, 3 of 3, 15 of 15, 7 of 7
antenna,
placement,
macros, grid
power, ir      pass    438.76 mW; 2 of 2
lvs            error   12 of 13: "inside/fbc_engine: nothing shows that this
                       macro is clean: give its SPICE as netlist, or give its
                       gds and sign that off first"
slack          open    setup -3.082 ns (func, slow); hold -0.551 ns slow,
                       -0.262 ns typical, -0.245 ns fast
clocks         open    port skew 0.541 ns; slew 272.9 ps on 35 pins
electrical     open    3 outputs over 300 fF, worst 342.9 fF
size           open    74,903 logic cells against 48,000
gatesim        open    11 of 24, the listed runs
levels         open    the engine's run (build/signoff/fbc_engine_v1) is OPEN
=============  ======  =====================================================

The lvs error follows from the pending row ``fbc_top:lvs:inside/fbc_engine``
having been removed before this run on the grounds that the engine's own LVS
now passes: sign-off takes a hardened block as clean only once its whole run
is signed off, which the engine's is not. The row is back, with that reason.
Hold at the typical and fast corners improved from -0.408 and -0.404 ns to
-0.262 and -0.245 ns with the new engine views; the slow-corner figures and the
top's own paths are unchanged. gatesim is the same 13 listed misses as before.

The assertion guard that the 11 routed gate-level misses call for was tried on
a copy: the engine's checks guarded by ``reset_n && rst_n`` instead of
``reset_n``. Synthesis reads the RTL with ``--ignore-assertions``, yet the
synthesized engine changed (``make BLOCK=fbc_engine synth``: 815,830 to
821,934 um2, 60,212 to 60,280 cells; with the checks under
``ifndef SYNTHESIS`` instead, 1,238,076 um2, across the Liberty's wire-load
step), while the unchanged RTL synthesizes byte-identically. The guard
therefore needs the engine rebuilt from synthesis, best after synthesis takes a
fixed wire-load model, and was not made.

One whole run
-------------

``signoff run signoff/fbc_top.toml --record -j 2 --out
build/signoff/fbc_top_whole2``, on the same database (third routed top,
finished with the engine after its antenna stage), from 19:37 to 22:09
(2 h 32 min). Engine timing sessions and engine ECO runs of 4 to 8 threads ran
beside it. A memory watchdog stopped one of them at 20:30, when the available
memory fell to 1.9 GB while the command's process held 17.0 GB and its two DRC
jobs 14.7 and 6.3 GB; the engine runs went on from 20:59, once the larger DRC
job had ended. The command's lines:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 6508 s
    OPEN  lvs          12 of 13 items passed, 7543 s
    OPEN  electrical   15 of 19 items passed, 7587 s
    OPEN  slack        35 of 42 items passed, 7590 s
    OPEN  clocks       7 of 10 items passed, 8562 s
    OPEN  gatesim      11 of 24 items passed, 1167 s
    PASS  mutants      2 of 2 items passed, 9135 s
    SIGNOFF OPEN fbc_top (not signed off): 23 passed; open: gatesim, size, lvs,
    slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults,
    record

Every check ran, drc with the kit's deck (extra rules left out, as above), and
everything that failed stands on a pending row, so the verdict is OPEN: 23
checks pass (drc, routing, antenna, LVS of the top's own wiring, IR drop, power
438.76 mW, mutants 27 of 30 among them). The open figures equal the two runs
before: setup -3.082 ns and hold -0.551 ns at the slow corner (-0.262 ns
typical, -0.245 ns fast), port skew 0.541 ns at ``bank_rsp_data[250]``, clock
slew 272.9 ps on 35 pins, 3 outputs over 300 fF (worst 342.9 fF), 74,903 logic
cells, the engine inside not signed off (lvs and levels), and the same 13
gate-level misses. ``runs/signoff.csv`` took the run's 15 figures, which equal
those already there, so the file did not change.
