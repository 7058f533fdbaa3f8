Own checks of the clock budgets and the routing state
=====================================================

``make own-checks`` runs every own check as a step under its key
(``scripts/own_checks.sh``), with the rows of ``signoff/pending`` taken as
listed misses, as ``scripts/ci.sh`` does. Four of its steps come from
``scripts/budgets.py``, and each fails on a miss:

====================  =====================================================================
Step                  Passes when
====================  =====================================================================
``engine_insertion``  every engine register's clock arrives at most 2.4 ns after the first
                      cell on the engine's ``clk`` net (engine netlist and SPEF of
                      ``6_final``, slow corner)
``top_trunk``         each engine's clock entry is at most 0.7 ns after ``clk``, and every
                      top register and memory clock pin lies within 0.25 ns of the engine
                      registers' mean arrival (both levels flat, slow corner)
``engine_route``      the engine's stages reach ``6_final.gds`` and the router report of
                      the last stage that routed holds 0 violations
``top_route``         the same for the top, whose eco stage must also have read the views
                      that the engine's ``abstract`` logs show written from ``6_final``
====================  =====================================================================

The clock steps run one session of ``scripts/clock_skew.tcl`` at the slow
corner. The trunk ends, and the engine's insertion starts, at the first
cell on the engine's ``clk`` net, so the two add up to the flat arrival. The
routing steps count a report only if it was written between its stage's
input database and its own, read it with the flow's ``drt_report_nets``,
and take a stage as reached only if its database is not older than its
input and its log shows the database saved. None of the four has run on a
layout database yet.

Missing databases
-----------------

``scripts/own_checks.sh engine_insertion top_trunk engine_route top_route``
in a checkout with an empty build folder:

.. code-block:: text

    budgets: FAIL engine netlist: build/fbc_engine/6_final.v is missing or empty
    own-checks: engine_insertion failed, listed in signoff/pending (0 s)
    budgets: FAIL engine netlist: build/fbc_engine/6_final.v is missing or empty
    own-checks: top_trunk failed, listed in signoff/pending (0 s)
    budgets: FAIL fbc_engine: the flow reached no routing stage, not the GDS
    budgets: FAIL fbc_engine: no router report
    own-checks: engine_route failed, listed in signoff/pending (0 s)
    budgets: FAIL fbc_top: the flow reached no routing stage, not the GDS
    budgets: FAIL fbc_top: no router report
    own-checks: top_route failed, listed in signoff/pending (0 s)
    own-checks: 4 listed misses
    0 passed, 0 failed

The driver on a listed step
---------------------------

In a scratch clone of commit 52a6a4e, a hand-made engine build folder held
every database from ``5_grt.odb`` to ``6_final.gds`` in order, each
stage's log with its "saved" line, and router reports for route and
route_eco. ``scripts/own_checks.sh engine_route``:

=====================================================  ====================================================  ==========
Case                                                   Driver                                                Exit
=====================================================  ====================================================  ==========
reports empty, row ``engine_route`` listed             "engine_route passed but is listed in                 1
                                                       signoff/pending; remove its row", 0 passed, 1 failed
two shorts in each report, row listed                  "routing left 2 violations ... at most 0",            0
                                                       1 listed miss
two shorts, row removed                                "engine_route FAILED", 0 passed, 1 failed             1
clean top folder beside the clean engine               top_route fails: "engine view:                        0
(``top_route``)                                        build/fbc_engine/abstract/fbc_engine.lef is missing
                                                       or empty", listed miss
a key that names no step                               "0 of 1 steps reported a result", 1 failed            1
=====================================================  ====================================================  ==========

Self-test
---------

``python3 scripts/budgets.py --self-test --out build/checks/budgets``, also
run by ``make sta-checks-self-test``, feeds the judges hand-made arrivals and
build folders. It passes 5 good inputs and refuses 19 bad ones:

.. code-block:: text

    budgets: self-test: engine insertion 2.350 ns: passed
    budgets: self-test: engine insertion 2.410 ns, over 2.4 ns: failed as it must (engine insertion 2.410 ns at r1/CLK, over the budget of 2.4 ns (1 of 2 registers over))
    budgets: self-test: engine without its clock entry: failed as it must (no arrival where the clock enters the engine)
    budgets: self-test: trunk 0.63 ns and top within 0.1 ns: passed
    budgets: self-test: trunk 0.75 ns, over 0.7 ns: failed as it must (trunk to u_engine3 0.750 ns, over the budget of 0.7 ns)
    budgets: self-test: top register 0.26 ns late: failed as it must (1 of 2 top clock pins more than 0.25 ns from the engine registers' mean, farthest t0/CLK at +0.260 ns)
    budgets: self-test: memory 0.26 ns early: failed as it must (1 of 2 top clock pins more than 0.25 ns from the engine registers' mean, farthest m0/A_CLK at -0.260 ns)
    budgets: self-test: top without memory clock pins: failed as it must (no memory clock arrivals)
    budgets: self-test: engine netlist missing: failed as it must (engine netlist: .../absent.v is missing or empty)
    budgets: self-test: clean route to the GDS: passed
    budgets: self-test: router report with one violation: failed as it must (case: routing left 1 violations (.../reports/6_route_eco.drc.rpt), at most 0)
    budgets: self-test: route_eco clears what routing left: passed
    budgets: self-test: eco reroute leaves a violation: failed as it must (case: routing left 1 violations (.../reports/6_eco.drc.rpt), at most 0)
    budgets: self-test: route report missing: failed as it must (route: .../reports/6_route.drc.rpt is missing or older than .../5_grt.odb)
    budgets: self-test: route_eco report missing after violations: failed as it must (route_eco: .../reports/6_route_eco.drc.rpt is missing or older than .../6_route.odb)
    budgets: self-test: report not understood: failed as it must (.../reports/6_route.drc.rpt: not read (budgets: unparsed line 'something else' in .../reports/6_route.drc.rpt))
    budgets: self-test: stopped before the finish stage: failed as it must (case: the flow reached eco, not the GDS)
    budgets: self-test: no routed database: failed as it must (case: the flow reached no routing stage, not the GDS)
    budgets: self-test: stale eco database: failed as it must (case: the flow reached antenna, not the GDS)
    budgets: self-test: last eco run did not end: failed as it must (case: the flow reached antenna, not the GDS)
    budgets: self-test: antenna report newer than its database: failed as it must (.../reports/6_antenna.drc.rpt is newer than .../6_antenna.odb, so a later run of antenna did not save)
    budgets: self-test: top on the engine's final views: passed
    budgets: self-test: top on views from the engine's route: failed as it must (.../logs/abstract_slow.log does not show the slow view written from 6_final)
    budgets: self-test: engine views newer than the top's eco stage: failed as it must (.../abstract/fbc_engine.lef is newer than .../6_eco.odb, so the top's eco stage read other views)
    budgets: self-test: 24 of 24 cases as expected
    budgets: PASS

With the engine budget raised to 2.5 ns in a scratch copy, the self-test
ended "23 of 24 cases as expected" and "FAIL self-test: engine insertion
2.410 ns, over 2.4 ns not as expected".

The flow's reader in OpenROAD
-----------------------------

``openroad -no_init -no_splash -exit`` on a script that sources
``flow/stages/drt_report.tcl`` and calls ``drt_report_nets`` read three
hand-made reports as the step's reader (``tclsh``) did: two violations on
nets n1, n2 and n3, zero from an empty report, and "unparsed line
'something else'" from a report with a line of another kind, which stops
the step.
