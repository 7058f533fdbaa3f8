Engine timing ECO on the routed database
========================================

The engine's whole sign-off run after the antenna stage (record "Engine
sign-off after the antenna stage") missed setup by 0.144 ns (``scan_en`` to the
scan enables) and recovery by 0.098 ns (``rst_n`` to the divider), where the
flow's finish stage had read +0.085 ns on the same database. This record
follows the new ``eco`` stage from that gap to a block that meets both on the
flow's sign-off-aligned timing.

Why the flow read better than sign-off
--------------------------------------

In an OpenROAD session on the routed database (``6_antenna.odb``):

=========================================================  =========  ========
Parasitics and constraints                                 setup WNS  hold WNS
=========================================================  =========  ========
flow extraction, nominal C, constraints read first         +0.085 ns  +0.062
flow extraction, nominal C, constraints read again         -0.010 ns  +0.062
sign-off's slow and fast SPEF, constraints read again      -0.144 ns  +0.054
sign-off (whole run)                                       -0.144 ns  +0.054
=========================================================  =========  ========

Two causes, 0.1 ns and 0.13 ns:

- The port delays count from the registers' mean clock arrival, which the
  constraints measure when they are read; read before the SPEF, the mean came
  from wireless clock nets.
- Sign-off's slow corner takes the extracted capacitance times 1.12 and its
  fast corner times 0.88 (the SPEF's ``*C_UNIT``; its corners note: the rules
  are nominal only). The flow read both corners at nominal capacitance.

``flow/stages/corner_spef.tcl`` now writes a copy of the extraction for each
corner with that capacitance unit and reads it for its corner; the eco, finish
and abstract stages use it and read the constraints again afterwards.

The same look at the abstract stage found that it extracted and wrote the views
without reading the extraction back, so the routed views had no wire delay in
them (record "Third routed top: flat timing", last section).

What did not work
-----------------

- ``repair_timing -setup`` after ``global_route -start_incremental`` stopped
  with ``RSZ-0074`` (a net's global route not found, ``reset_n``); without the
  incremental router it crashed in the router's database callback
  (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``).
- ``extract_parasitics`` in the session that then routes: detailed routing
  stopped on wires it could not read (``DRT-1010`` non-orthogonal wire). The
  stage now extracts in a child session.

The stage
---------

``make BLOCK=fbc_engine eco`` (between route_eco and antenna): extraction in a
child session, the corner SPEFs, the constraints read again; then, on each path
under a 0.03 ns margin, the combinational cell with the largest delay that can
grow is upsized one drive step (``replace_cell``), a pass at a time; cells that
legalization moves and resized cells have their nets rerouted with every other
wire kept. A block that misses by more than 0.3 ns is left to its logic, tree or
floorplan (the top). A port pin that no wire joins inside the block is grown
into the block to its layer's minimum area (``bank_rsp_valid``, the drc miss).

First run, after the antenna stage (worktree of its own, 6 threads):

.. code-block:: text

    worst slack max -0.144
    eco: setup pass 1: 143 paths under 0.03 ns, 39 cells upsized
    eco: setup pass 2: 0 paths under 0.03 ns, 0 cells upsized
    worst slack max 0.030
    eco: pin bank_rsp_valid on Metal3 grown to 1342315 6200 1343040 6400 for its minimum area
    eco: 47 cells resized or moved, rerouting 79 nets
    893 185 159 46 36 36 ... 0   (violations by pass)
    eco: 0 routing violations left
    [INFO ANT-0002] Found 1 net violations.
    finish: setup_wns_ns 0.047  hold_wns_ns 0.054

Its reroute broke the antenna ratio on one net, so the stage now runs ahead of
the antenna stage, which mends what the reroute breaks. Second run, from
route_eco, at 8 threads:

.. code-block:: text

    worst slack max -0.150   tns max -1.123
    eco: setup pass 1: 70 paths under 0.03 ns, 21 cells upsized
    eco: setup pass 2: 0 paths under 0.03 ns, 0 cells upsized
    worst slack max 0.041
    eco: 25 cells resized or moved, rerouting 37 nets
    508 93 75 0   (violations by pass)
    eco: 0 routing violations left
    antenna: the splits left 0 routing violations and 0 nets over the ratio   (three rounds and one split, as before)
    finish: setup_wns_ns -0.017   setup_tns_ns -0.09   hold_wns_ns 0.054

Sign-off, layout and timing checks on this engine
(``signoff run signoff/fbc_engine.toml -j 4 --only slack,clocks,antenna,routing,...``
in that worktree): structure, placement, antenna, equiv, electrical,
parasitics and routing pass; slack fails only on recovery, -0.0166 ns on 8 of
1,261 endpoints (``rst_n`` to ``u_divider.divisor_q[9]``), where the run before
the stage had -0.144 ns setup on 36 endpoints and -0.098 ns recovery on 42;
setup passes. The flow's finish stage read -0.017 ns, the same figure. clocks
is unchanged (port skew 0.378 ns, clock slew 208.5 ps on 12 pins). Its lvs and
drc items were stopped unfinished, to leave memory to the top's sign-off run
beside it, so the grown pin is not yet judged by the deck.

The antenna stage after the ECO cost 0.058 ns on the paths it touched (+0.041
before it, -0.017 after). A third run with a margin of 0.08 ns (worktree of its
own, 6 threads, from route_eco):

.. code-block:: text

    eco: setup pass 1: 142 paths under 0.08 ns, 33 cells upsized
    eco: setup pass 2: 1 paths under 0.08 ns, 1 cells upsized
    worst slack max 0.082
    eco: 44 cells resized or moved, rerouting 76 nets
    1999 708 639 471 409 315 ... 66 25 24 ... 0   (violations by pass, about 35 minutes)
    antenna: the splits left 0 routing violations and 0 nets over the ratio
    finish: setup_wns_ns -0.050   setup_tns_ns -0.58   hold_wns_ns 0.054

The wider margin moved more cells, took the router longer, and ended worse
after the antenna stage (-0.050 against -0.017 ns; not judged by sign-off), so
the margin stays 0.03 ns. What the antenna stage's diodes and reroutes cost the
paths is not yet traced; the next step is to time the database after the
antenna stage as well (a second ECO pass there, or antenna repair inside the
eco stage before its timing).

The eco stage after the antenna stage, with clock edits
-------------------------------------------------------

The stages now run route_eco, antenna, eco, finish: the eco stage times the
database with its diodes in place, and ends with the same antenna rounds
(``repair_antenna_rounds``, shared with the antenna stage) on the nets that its
reroute touched. A reroute that leaves violations is followed by up to two
reroutes of the nets that the router's report names, as in route_eco.

Before its setup passes it now edits the clock tree, for the two clock misses
of the engine's whole run (port skew 0.378 ns, clock slew 208.5 ps). A timing
session on the engine after eco and antenna (slow corner, extracted, clock
arrival at each register's clock pin, rising edge, with the late derate) showed
where the port skew came from: the registers behind two clock gates arrive
early. Figures without the derate, as sign-off gives them:

=================  =========  ==============  ==========
Clock branch       registers  arrival (ns)    mean (ns)
=================  =========  ==============  ==========
gate ``_099872_``  397        2.544 to 2.883  2.777
gate ``_099790_``  564        2.652 to 2.962  2.872
all registers      6,975      2.544 to 3.085  2.922
=================  =========  ==============  ==========

The tree builder balances gated branches coarsely; these two are one buffer
level shallower than the rest (a ``buf_8`` straight after the gate). The stage
puts a ``buf_1`` in front of the clock pin of each gate whose earliest register
lies more than 0.25 ns before the mean (derated figures, so about 5% stricter
than sign-off's 0.3 ns), while its latest stays 0.2 ns inside the other side,
one buffer a pass, up to three passes, and reads the constraints again, since
the port delays count from that mean.

The 12 pins over the clock slew limit all hang on ``buf_8`` leaves of gated
branches with long nets (``e_stored[1][4]``: 208.5 ps typical, 314.8 ps slow).
Upsizing those leaves to ``buf_16`` took that pin to 212.9 ps at the slow
corner in a trial session (about 140 ps typical), but the wider cells moved
their neighbours in legalization.

Two runs from the same antenna stage (``6_antenna.odb``, three diode rounds and
one split, as before), each at 7 threads in a worktree of its own:

.. code-block:: text

    worst slack max -0.144   worst slack min 0.054          (after the antenna stage)
    eco: gate _099790_: 564 registers at 2.785 to 3.110 ns, mean 3.068: clock delayed by a buffer
    eco: gate _099872_: 397 registers at 2.671 to 3.028 ns, mean 3.068: clock delayed by a buffer
    eco: port skew pass 1: mean arrival 3.068 ns, 2 gates delayed
    eco: gate _099872_: 397 registers at 2.769 to 3.126 ns, mean 3.080: clock delayed by a buffer
    eco: port skew pass 2: mean arrival 3.080 ns, 1 gates delayed
    eco: port skew pass 3: mean arrival 3.085 ns, 0 gates delayed

    with the slew upsizing:
    eco: clock slew pass 1: 32 clock pins over 0.19 ns (worst 0.315 ns), 6 drivers upsized
    eco: clock slew pass 2: 2 clock pins over 0.19 ns (worst 0.213 ns), 0 drivers upsized
    eco: 77 cells added, resized or moved, rerouting 147 nets
    6604 2348 2075 1690 1523 1390 868 731 615 510 286 ... 105 ... 20 13 13 13   (violations by pass)
    eco: 13 routing violations left    (shorts on Metal2 and Metal3 around x 890 to 1005, y 450 to 525 um)
    eco: 9 nets over the ratio         (no antenna round while violations remain)

    without it:
    worst slack max -0.160   worst slack min 0.045          (after the clock edits)
    eco: setup pass 1: 145 paths under 0.03 ns, 37 cells upsized
    eco: setup pass 2: 2 paths under 0.03 ns, 1 cells upsized
    worst slack max 0.035
    eco: pin bank_rsp_valid on Metal3 grown to 1342315 6200 1343040 6400 for its minimum area
    eco: 51 cells added, resized or moved, rerouting 84 nets
    896 216 181 44 36 36 0   (violations by pass)
    eco: 1 nets over the ratio
    eco: antenna round 1 left 0 routing violations and 0 nets over the ratio
    finish: setup_wns_ns 0.035   setup_tns_ns 0.00   hold_wns_ns 0.032

The first run (with the slew upsizing) ended before the reroutes of the
violations' nets were added to the stage; a second run with them was stopped
after 8 passes (731 violations) to free the machine. So the slew upsizing is
off unless a block's setup sets ``eco_clock_slew_ns``, and the clock slew miss
stays listed. The run without it took 22 minutes for the stage.

Sign-off's timing checks on the second engine (``signoff run
signoff/fbc_engine.toml --only slack,clocks -j 4``): setup +0.0346 ns and hold
+0.0323 ns (the finish stage read +0.035 and +0.032); recovery passes; port
skew passes at every corner; clock slew 207.8 ps on the same 12 pins. Its whole
run is in the record "Engine sign-off after the antenna stage", last section.
