Engine sign-off after the antenna stage
=======================================

The engine of placement density 0.53 (record "Engine placement density": full
route, route_eco, then the antenna stage) was judged by
``signoff run signoff/fbc_engine.toml -j 4 --record`` (whole run, both modes,
three corners), 16:07 to 17:02 (drc 2,970 s):

.. code-block:: text

    SIGNOFF OPEN fbc_engine (not signed off): 21 passed; open: mutants, gatesim,
    rtl, drc, slack, clocks; not applicable: frozen, macros, rebuilt, levels,
    goals, faults, record

Every open item stands in ``signoff/pending``. A run of the layout and timing
checks alone (``--only``, 15:19 to 16:06) gave the same figures and showed that
the rows for routing, LVS shorts and antenna nets had nothing left under them;
they are removed.

=============  ======  =====================================================
Check          Result  Figures and items
=============  ======  =====================================================
routing        pass    0 router violations, 4.05 m of wire (run 10g: 391)
lvs            pass    9 of 9 (run 10g: 59 shorts)
antenna        pass    1 of 1 (run 10g: 71 nets over the ratio)
drc            open    M3.d once, at the pin of ``bank_rsp_valid``
                       (0.6 by 0.2 um, 0.12 um2 against 0.144), the input
                       that nothing inside the engine reads
slack          open    setup -0.144 ns (func, slow; 36 endpoints, all
                       ``scan_en`` to SCE), recovery -0.098 ns (42
                       endpoints, ``rst_n`` to the divider's reset pins);
                       hold +0.054 ns
clocks         open    port skew 0.378 ns (at most 0.3) on 14 of 6,975
                       port registers; clock slew 208.5 ps at the typical
                       corner on 12 pins (at most 150)
electrical,    pass    19 of 19, 12 of 12, 20 of 20, 19 of 19, 3 of 3
corners, sdc,
constrained,
exceptions
power, ir      pass    62.57 mW; static drop within its limit
equiv,         pass    5 of 5, 7 of 7, 2 of 2, 2 of 2, 3 of 3, 7 of 7
structure,
size,
crossings,
placement,
grid
bench,         pass    15 of 15 (18.713 Msps, 4590 ns, 4995 ns late);
coverage               4 of 4
rtl            open    registers: 710 of 7,534 paired by the wrong names
                       (listed since run 10g)
gatesim        open    22 of 24: the test-mode pair (listed)
mutants        open    24 of 30 (80%; listed survivors)
=============  ======  =====================================================

The flow's finish stage had read setup +0.085 ns and hold +0.062 ns on the same
database. Sign-off times the slow corner with the extracted capacitance scaled
by 1.12 and the fast one by 0.88 (its ``corners`` note: "IHP_rcx_patterns.rules
is nominal only: max and min RC are its capacitance times 1.12 and 0.88"), and
measures the port delays from the registers' mean clock arrival on those
parasitics. Read that way in an OpenROAD session, the flow's own extraction
gave -0.144 ns setup and +0.054 ns hold, as sign-off did; read at nominal
capacitance with the constraints read before the parasitics, it gave +0.085 ns.
The failing paths are the two port-fed trees of the spread placement: the
``scan_en`` tree ends in ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells that drive
eight scan enables each at 0.38 ns of slew (0.49 to 0.55 ns a stage), and
``rst_n`` reaches the divider through the local reset tree.

Run 10g's row in ``runs/signoff.csv`` is replaced by this run's figures
(setup -0.144 ns, hold +0.054 ns, 62.57 mW, 983,973 um2 of cells).

After the eco stage
-------------------

The same engine, with the eco stage now after the antenna stage (record
"Engine timing ECO on the routed database", last section: two clock gates
delayed by a buffer for port skew, 38 cells upsized, the ``bank_rsp_valid`` pin
grown, 84 nets rerouted, one antenna round), was judged by
``signoff run signoff/fbc_engine.toml -j 6 --record --out
build/signoff/fbc_engine_v2`` (whole run, both modes, three corners), 22:53
to 23:36 (drc 2,539 s), in a worktree whose eco stage differed from the
committed one only in leaving the clock-slew upsizing off by a threshold of
9.99 ns instead of by default; the committed stage, run afterwards in the main
build at the same 7 threads, wrote a byte-identical ``6_eco.odb``.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2539 s
    PASS  slack        42 of 42 items passed, 598 s
    OPEN  clocks       8 of 10 items passed, 800 s
            fail slew/func/typ_1p20V_25C: 207.82 ps (at most 150), e_stored[1][4]$_DFF_P_/CLK; 12 of 6975 pins over
    OPEN  gatesim      22 of 24 items passed, 1073 s
    OPEN  rtl          4 of 5 items passed, 1116 s
    OPEN  mutants      1 of 2 items passed, 1471 s
    SIGNOFF OPEN fbc_engine (not signed off): 23 passed; open: mutants, gatesim,
    rtl, clocks; not applicable: frozen, macros, rebuilt, levels, goals, faults,
    record

=============  ============================  ============================
Check          after the antenna stage       after the eco stage
=============  ============================  ============================
drc            open: M3.d at the             pass (the pin grown to
               ``bank_rsp_valid`` pin        0.725 by 0.2 um)
slack          setup -0.144 ns, recovery     pass: setup +0.0346 ns,
               -0.098 ns, hold +0.054 ns     hold +0.0323 ns
clocks         port skew 0.378 ns, slew      port skew passes at every
               208.5 ps on 12 pins           corner; slew 207.8 ps on the
                                             same 12 pins
cell area      983,973 um2                   984,143 um2
wire           4.055 m                       4.055 m
power          62.57 mW                      62.58 mW
=============  ============================  ============================

Routing (0 violations), LVS (9 of 9), antenna, IR drop, electrical, equiv,
structure, crossings, bench and coverage pass as before; gatesim (the test-mode
pair), rtl (register pairing) and mutants (24 of 30) are the rows listed before.
The rows ``fbc_engine:slack`` and ``fbc_engine:drc`` are removed, and
``fbc_engine:clocks`` now names the slew alone. ``runs/signoff.csv`` holds this
run's figures for the engine. The top still carries the engine after its
antenna stage; the rows of the top that speak of the engine (``levels``,
``lvs``) describe that one.
