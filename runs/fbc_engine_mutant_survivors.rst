Engine mutant survivors
=======================

The whole engine run of run 10g drew six survivors among the 30 mutants
over all modules: 24 caught and 4 proved equivalent, against a bar of 26.
None of the six changes anything that the chip shows, so no better test of
the chip can catch them, and the row ``fbc_engine:mutants:all`` stays a
listed miss.

How they were examined
----------------------

The mutated netlist of that run (all mutants in one engine, chosen by
``+signoff_mutant``) was built with the sign-off bench and with a copy of
the bench that logs every request, write word and residual of the four
engines with its cycle. For each survivor, all 12 runs pass and the log
equals the one without a mutant, cycle for cycle.

The survivor texts name RTL expressions whose loop copies Yosys has
unrolled. To know which copy each one is, the netlist registers that feed
it were logged next to the RTL registers in run ``narrow``: the pc and
program registers of mutants 0, 12 and 31 equal ``context_pc_a[0]``,
``context_prog[0]``, ``context_pc_b[2]`` and ``context_prog[2]`` in every
cycle, and the due register of mutant 14 equals ``due_now_q[2]``. The
constant each mutant selects was checked against ``step_due``. Each
survivor was then written into a copy of the engine RTL and compared with
the RTL over random engine scenarios (below).

The survivors
-------------

=====  ==================================================  ==================================================
Draw   What the mutant changes                             Why no output changes
=====  ==================================================  ==================================================
0      Slot 0, residual thread of an update: picking step  Ranking only. The step is picked later in 592 of
       0 loads the due cycle of step 3 (43) in place of    the 596 cycles in which it is ready in run
       that of step 2 (18), so the closing Gram product    ``workload`` at saturated pace, and 3,700 of the
       ranks 25 cycles later.                              16,602 issue lines of engine 0 move, but every
                                                           residual leaves in the same cycle and every
                                                           write-back word is the same. The columns of slot
                                                           0 still end at least 5 cycles before their
                                                           write-backs (7 without the mutant).
12     Slot 0, residual thread: the program compare of     Equivalent under any input. The due cycle is
       the due look-up for step 12 inverted, so picking    loaded only when the step is picked, and step 12
       step 12 of an update loads 0.                       of that thread does not exist: the update's
                                                           residual thread has 9 steps, and the head of step
                                                           12 is empty, so it is never ready.
14     Slot 1, residual thread: bit 7 of the due cycle     The slack loaded at a task start lasts one cycle,
       inverted in the slack loaded at a task start.       and no step of a new task is ready in it: the
                                                           start clears the slot's operand flags, and its
                                                           own reads arrive six cycles later at the
                                                           earliest. Only a slot that got a new task while
                                                           data of its previous task were still landing
                                                           would show it; the slot map gives each slot one
                                                           task in three. In the 12 runs, no head is ready
                                                           in its first cycle at any of 26,062 task starts.
15     r01 is not loaded from the bank.                    The slot's register already holds the r01 that
                                                           the same slot wrote back for the band. A slot
                                                           changes band only with a plan change, whose next
                                                           frame is fresh (r01 cleared and rebuilt, the read
                                                           ignored), or in a refill, which is frozen (r01
                                                           unused) and ends in a fresh frame; frame 0 after
                                                           the clear is fresh. At all 25,487 reads of r01
                                                           in a task that is not fresh, in the 12 runs, the
                                                           register equals the word read.
22     ``context_reg`` is never reset.                     Equivalent under any input. It is read only
                                                           through the solve select of an update's last
                                                           Gram step, which only a task of that slot can
                                                           issue, and the same task start loads it. After a
                                                           reset the head steps are empty, so nothing issues
                                                           before the first task.
31     Slot 2, other thread of an update: picking step 7   Ranking only, and by 2 cycles: in the 12 runs no
       loads 44 in place of 46 as the due cycle of step    pick would change. Each pick was recomputed with
       9, the last column product.                         the changed slack in every cycle in which that
                                                           step is ready.
=====  ==================================================  ==================================================

Mutant 15 is of a kind that the top's run already met (its draw 100, a
coefficient that the slot register still holds, in the record Mutant
survivors), and so is 22 (its draw 107, a value overwritten before any task
reads it). Mutants 12 and 22 are equivalent for any engine input. The
proof step has about a minute for each mutant on the whole engine, and it
ended on none of the six.

Engine scenarios
----------------

``python3 tests/engine/compare_engines.py ENGINE`` builds the engine unit
testbench twice, on the RTL and on another engine source, runs the same
random task streams on both and compares their logs: every residual and
write-back word with its cycle, and the count of busy cycles. The streams
keep the scheduler's timing (slots T apart, any gap between frames) and mix
counts of 1 to 12 slots, gaps of 0 to 40 cycles, and quiet, fresh and
freeze frames.

=========================================  ===========  ======
Engine source                              Scenarios    Differ
=========================================  ===========  ======
RESIDUAL_MARGIN = 0 (a visible ranking)    50           46
mutant 0 written in                        300          0
mutant 14 written in                       300          0
mutant 15 written in                       300          0
mutant 31 written in                       300          0
=========================================  ===========  ======

An earlier search of the same kind ran 2,250 more streams on mutants 0 and
31, 500 on mutant 15 and 300 on mutant 14, with no difference, and the ten
unit scenarios give the same logs on all four.

Control logic
-------------

The draw in control logic passed at 14 of 20, the bar. One of its six
survivors was a gap in the cases: with ``busy`` inverted as the shift enable
of the divider's dividend bits, bit 0 of the step size enters again at every
quotient digit. Every case used an even step size, where that bit is 0, so
nothing changed. Case ``packets`` now runs with the step size 0x4001
from its third write on, and the mutant fails it at residual sample 231; the
run passes on the RTL at both levels. The other five, read from the RTL and
not searched, are of the kinds above: a due cycle updated in the wrong
cycles (ranking), a stage register loaded while its select is zero, two
terms of ``task_busy`` (the clock gate enable only), and a response tag
stage held valid, whose read index matches a read only before the first task
after a reset, when every flag it sets is cleared by that task.

What the bench sees
-------------------

The sign-off bench sees the engines only through the top, which checks the
values of every output word, the input bound and the latency limit (4972.5
ns worst in the paced runs, against 5000). A ranking change that keeps
every residual and write-back in its cycle leaves nothing to check there or
at the engine's ports. The bench is not the gap for these six.

Two more weaknesses of the bench came up on the way. Case ``refill_plan``, which
clears a squelch together with a wider plan, now passes on the RTL but is an
own CI step only: the bench already has its 12 runs, so the sign-off bench
and its mutant runs never clear a squelch into new bands. And the engine unit
testbench, which drives the engine ports directly, cannot serve as a second
bench of the engine while its residual bound fails in 8 of its 10 scenarios
(listed miss ``engine_unit``).

Figures
-------

``signoff run`` with ``--only bench`` and ``--only mutants`` at both
levels, with the odd step size in case ``packets``:

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
caught, all modules                    24 of 30    24 of 30
caught, control logic                  14 of 20    15 of 20
proved equivalent, all and control     4 and 2     4 and 2
caught at the top, all and control     27 and 17   27 and 17
bench runs passed, engine and top      12 and 12   12 and 12
``bench_rx_msps``                      18.713      18.713
``bench_rx_to_residual_ns``            4590        4590
``bench_late_ref_rx_to_residual_ns``   4995        4995
=====================================  ==========  ==========

The engine's mutants run took 413 s and the top's 1,054 s. The same six
survivors stand in the engine's draw over all modules, and the top's draw
keeps its survivors.

Stream testbench
----------------

With the guard that arms the engine's own checks after its local reset,
the engine's draw is unchanged. The run

::

   signoff run signoff/fbc_engine.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut1

took 5 min 30 s (mutants 329 s) and left the same six survivors over all
modules (0, 12, 14, 15, 22, 31) and five in control logic (91, 94, 95,
100, 110).

A check on the engine's internal registers cannot answer them. The mutant
runs replace ``fbc_engine`` by the netlist that Yosys writes for the
mutants, in which only the data arrays keep their names (``r01``,
``w_reg`` and ``x_reg``, the last two with other shapes than in the RTL),
while ``head``, ``due_now_q``, ``slack_q``, ``context_reg`` and the
program counters are numbered. The gate-level runs have none of them, and
the bench may see only the ports. Every new check therefore reads the
engine's ports.

``tests/engine/engine_stream_tb.sv`` drives one engine through its ports,
with a bank model as in the unit testbench, from task streams that
``python3 tests/engine/gen_streams.py`` builds with the reference model
into ``tests/engine/streams`` (``--check`` regenerates them and fails if
a committed stream differs). In each stream, slots take other bands at an
update frame without a fresh frame, so a slot must read the Gram words of
its new band from the bank. Each band goes to the same or a later slot,
so its last words are written before the new slot reads them, and no pair
of columns is split. The top never gives such a stream, because its slot
map keeps a band in its slot until a plan change, which passes a fresh
frame.

==================  ==========================================  ==========================  ======
Stream              Bands in slots 0, 1, 2                      Gaps, step size             Frames
==================  ==========================================  ==========================  ======
``band_move``       1, 6, none, and from frame 12 none, 1, 6    0, 0x6000                   28
``band_move_gaps``  14, 3, 9, and from frame 10 none, 14, 3     3, 0, 11, 1, 0x4001         24
==================  ==========================================  ==========================  ======

The testbench checks every residual of each band in order, every
write-back word in its cycle (word i in slot cycle TAPS + 3 + i of the
second slot started after its own), that no other write happens and that
``task_busy`` is low at the end. It runs in the engine's sign-off as an
``[[extra_bench]]``. Both streams pass on the RTL, with and without
``--assert``.

Each check was seen to fail on a bad input. The mutants were taken from
the netlist of run ``mut1`` with ``+signoff_mutant``:

==========================================  ==================  ===================================================
Bad input                                   Stream              Result
==========================================  ==================  ===================================================
mutant 15 (r01 not loaded from the bank)    ``band_move``       cycle 772: write bank 1 address 0 word
                                                                f57e1bbef9e33076, expected f5d254bffa318055
mutant 15                                   ``band_move_gaps``  cycle 700: write bank 2 address 48 word
                                                                fceac02001689886, expected fd2bb24101d579b7
mutant 15, the move put after the stream    ``band_move``       passes, so the move is what shows it
mutant 95 (``context_active`` stuck high)   ``band_move_gaps``  cycle 1575: task_busy still high at the end
one write word of the stream file changed   ``band_move``       cycle 205: write word 0000000000000000, expected
                                                                0000000000000007, and ``--check`` reports the
                                                                file as differing
==========================================  ==================  ===================================================

Mutants 0, 12, 14, 22 and 31 pass both streams.

After the change, the run

::

   signoff run signoff/fbc_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mut2

took 6 min 6 s (bench 82 s, coverage 94 s, mutants 365 s) and reported::

   OPEN  mutants      1 of 2 items passed, 365 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release

=====================================  =============  =============
Figure                                 Before (mut1)  After (mut2)
=====================================  =============  =============
caught, all modules                    24 of 30       25 of 30
caught, control logic                  15 of 20       16 of 20
proved equivalent, all and control     4 and 2        4 and 2
caught by the design's bench alone     24 and 15      24 and 15
bench runs passed                      12             12 and 2
coverage, lines and branches           not run        99.7% and 99.5% (own bench)
=====================================  =============  =============

The bar of 26 is not met, and the row ``fbc_engine:mutants:all`` stays.
At a release only the design's own bench counts, so the figure there is
still 24 of 30. The five survivors left do not change an engine port in
any stream that the engine accepts:

* Mutants 12 and 22 are equivalent for any input, as above.
* Mutant 14 changes the slack of one slot in the cycle after its task
  starts. A step of that slot can be ready in that cycle only if a read of
  the slot's previous task lands in it. Every program's residual thread
  ends with the step that waits for d(n), the last read, so the slot is
  still active while its reads land, and a task for an active slot breaks
  the engine's own check (slot context still busy at a new task).
* Mutants 0 and 31 change the ranking of one step. The due and slack
  registers have no name in the mutant netlist, and nothing at the ports
  changes in the 12 runs, in the two streams or in the random streams
  above.

The proof step still ends on none of them within its time.

The engine's mutants now run on every landing. The CI step
``signoff_engine_function`` runs the groups lock, design, bench, coverage
and mutants with ``-j "$THREADS"``, and a new step ``engine_streams``
compares the committed streams with the model (under a second). At
``THREADS=4`` the engine step took 51 s without mutants (run
``ci_before``, the configuration before the stream testbench) and 343 s
with them, run through the step function of ``scripts/ci.sh`` (run
``mut2``, the same groups, took 6 min 6 s). Each landing therefore takes
about 5 minutes more, about 23 minutes in all against about 18 before. Of
that, about 36 s is the stream testbench inside the mutant runs (mutants
329 s in ``mut1`` against 365 s in ``mut2``). The step passes with the
check open, because its miss stands in ``signoff/pending``.

The top's function group still passes with the new files in place:

::

   signoff run signoff/fbc_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/topfun

took 13 min 28 s (mutants 807 s), with 27 of 30 caught over all modules
and 17 of 20 in control logic, as recorded before. The stream testbench is
an extra bench of the engine alone and is not part of the top's
configuration.
