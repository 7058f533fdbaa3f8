Second routed top
=================

The top of record "First routed top", taken again from its tree stage with
``test_mode`` free in the flow (so that repair buffers the clock gates' test
enable) and with timing repair at global route. The engine views were still
those of the engine's global-route stage without scan chains, because the
engine with scan chains was being routed at the same time (record "Engine
with scan chains, routed").

Global route
------------

``make BLOCK=fbc_top THREADS=8 grt`` (18:25 to 20:25). The slew and
capacitance repair on the routed lengths mended 1,156 nets with 1,539
buffers, and setup repair on the worst fifth of the endpoints took the routed
estimate from -3.481 to -1.643 ns. Hold repair then inserted only 3 buffers
and resized 22 cells. After legalization, the incremental route and the
antenna repair (329 diodes, 325 jumpers), the stage read -3.426 ns again:

.. code-block:: text

    Total          7094969       1392359           19.62%             5 /  1 / 102
    final |       7 |     198 |       90 |      0 |    76 |    +0.0% |   -1.643 |     -434.2 |    -1054.6 |   2772 | _293829_/GATE
    [INFO GRT-0015] Inserted 329 diodes.
    grt: setup_wns_ns -3.426
    grt: setup_tns_ns -4846.18
    grt: hold_wns_ns -0.602

Most of that TNS is the recovery group on the estimate: ``rst_n`` reaches the
reset tree through the test-mode bypass of the reset synchronizer, which the
flow times once ``test_mode`` is free, at the functional period and with the
functional input delay. Sign-off's functional mode holds ``test_mode`` at 0 and
never sees that path, and after extraction (below) the recovery group has no
violation. Earlier hold repair had put three delay cells on that path, two of
them behind the bypass multiplexer, on the functional reset tree too.

Detailed route and extraction
-----------------------------

``make BLOCK=fbc_top THREADS=4 route`` (20:59 to 21:50): 0 violations after
the fifth pass, and two antenna rounds left 0 antenna nets. ``make
BLOCK=fbc_top THREADS=3 finish`` extracted both corners.

=======================  ==================  ===================
Figure                   First routed top    Second routed top
=======================  ==================  ===================
Setup WNS, slow          -3.234 ns           -2.805 ns
Setup TNS                -810 ns             -687 ns
Hold WNS                 -0.599 ns           -0.363 ns
Cells                    114,692             117,976
Detailed-route passes    3                   5
=======================  ==================  ===================

The worst path (``u_scheduler.d_band[0]`` to ``task_valid[2]``, -2.81 ns)
carries four hold delay cells (``sg13g2_dlygate4sd3_1``, 3.1 ns in all), one of
them driving 92 fF, and the clock reaches its end 0.21 ns earlier than its
start (5.305 against 5.518 ns). The clock gates' enables (``_293829_/GATE``
and others, -2.3 to -2.6 ns) follow next. So the top's hold repair, made
against a tree whose skew is several hundred ps, now costs setup: the next
pass needs a tree with less skew between the gated and free branches before
hold is repaired, and hold repair that spares setup-critical paths.

GDS
---

``make BLOCK=fbc_top gds`` first stopped in the merge: the SRAM LEFs also
define the arrays' edge and tap cells (``RM_IHPSG13_1P_BITKIT_16x2_CORNER``
and seven more), which no design places and whose layouts carry other names
in the SRAM GDS. The stream-out now lets those cells stay empty, as the
flow platform does, and wrote a 316 MB GDS in 41 s.

Sign-off
--------

A whole run, ``signoff run signoff/fbc_top.toml -j 3 --record --out
build/signoff/fbc_top_p2`` (from 22:06), was killed by the kernel's
out-of-memory handler at about 22:42, with 16 GB in the command's own
process, while flat timing sessions of the own checks ran beside it. Its DRC
deck jobs were left running and two of them (``extra1`` and ``extra4``) had
not ended after two hours, so the top's DRC has no result yet.

Its equivalence check had failed 11,978 registers, because the configuration
did not declare the scan that the flow inserts. With ``[[inserted]]`` added
(scan ports, ``scan_en`` and ``test_mode`` held low), ``--only equiv`` passed
(6 of 6 items, 64 s).

A second run left out only the DRC deck: ``signoff run
signoff/fbc_top.toml -j 4 --only function,logic,layout,lvs,timing,project
--out build/signoff/fbc_top_p2b`` (from 00:29, 60 minutes):

============  ======  ====================================================================
Check         Result  Worst item
============  ======  ====================================================================
lock          pass
design        pass
bench         pass    15 of 15
coverage      pass
mutants       pass    survivors listed by the command, all in the engine's RTL
size          open    74,903 cells against at most 48,000
structure     pass
equiv         pass    307 of 40,265 compare points rest on random cycles
crossings     fail    ``u_engine*.scan_out`` to ``scan_out`` taken as asynchronous: the
                      engine views have no arcs on ``scan_out``
gatesim       open    22 of 24, the test-mode run on both netlists (listed)
grid          pass
antenna       pass    the engine's inputs are not checked (no ANTENNAGATEAREA)
lvs           error   no evidence that the engine macro is clean (its GDS has no
                      sign-off of its own); 12 of 13 items pass
parasitics    pass
corners       pass
power         pass    the engines' power is what their views state, so an estimate
electrical    fail    SRAM pins: ``A_DOUT`` loads up to 120.7 fF (at most 64), ``A_DIN``
                      slew up to 1.035 ns (at most 0.595) at the slow corner
slack         fail    setup -3.223 ns (1,320 of 25,612 endpoints), hold -0.372 ns at
                      the fast corner (46 endpoints, engine outputs into the crossbar)
constrained   fail    ``scan_out[7:0]`` unconstrained (engine views without scan arcs)
clocks        fail    port skew 0.729 ns (at most 0.5), clock slew 398 ps at the
                      typical corner (44 pins)
sdc           pass
exceptions    pass
placement     pass
rtl           pass
routing       pass
macros        pass
ir            pass    static, with ideal supplies on the TopMetal2 pins
levels        fail    the engine GDS has had no whole run of its own
goals         pass
record        error   no row for the top in runs/signoff.csv (no whole run with
                      ``--record`` has finished)
============  ======  ====================================================================

The run ended after 60 minutes with ``SIGNOFF FAIL fbc_top (not signed off):
20 passed; failed: crossings, lvs, slack, clocks, electrical, constrained,
levels, record; open: gatesim, size; not run: drc``. The rows for the failed
checks were put in the pending list after the run had read it.

Sign-off reads setup 0.42 ns worse than the flow's extraction (-3.223
against -2.805 ns) on the same path, ``u_scheduler.d_band[0]`` to
``task_valid[2]``. The electrical misses are new: the SRAM outputs drive the
long nets to the banks' registers unbuffered, and the flow's slew limit
(1.0 ns) lies above the macros' own (0.595 ns).

Not run or open
---------------

The engine views inside this top are those without scan chains, so its
``scan_out[7:0]`` stay unconstrained, and its GDS holds the engine layout
without scan chains until the engine with scan chains is routed.
