Engine
======

``fbc_engine`` runs the order-2 affine-projection update of the specification
for the subbands that the scheduler gives it, one slot task at a time. It
contains one complex multiply unit (``fbc_cmac``, four 18 x 18 multipliers
with registered operands and registered products), the step divider
(``fbc_divider``, one quotient bit a cycle), three slot contexts, a read
sequencer, a write-back sequencer and the residual output register. The
ports are those of the table "Engine ports" of the interface document. Every
output comes from a flop and every input, the task fields included, is
registered before use.

Timing reference
----------------

In this section cycle 0 is the cycle in which ``task_valid`` is high on the
engine port, and all cycles are counted from it. The task fields are
registered at the end of cycle 0, so the first read request can be on
``bank_req_*`` in cycle 2. The read window at the request register is
therefore cycles 2 to TAPS + 4 (TAPS + 3 cycles). Every engine lags its task
by the same two cycles, so each bank still has exactly one reader in a window
and write-backs never meet a read.

A read issued in cycle c returns in the response register at the end of
cycle c + 5 and is written into the slot context at the end of cycle c + 6.
Read j (issued in cycle 2 + j) is therefore usable by the unit from cycle
9 + j.

Reads
-----

The order is the same for every frame kind. x\ :sub:`m` stands for
x(n - m) and base for 16 times the local index of the band.

======  =======================  ========================================
Read    Coefficient address      History word
======  =======================  ========================================
0       base + TAPS (r00, e)     x\ :sub:`0`
1       base + TAPS + 1 (r01)    x\ :sub:`TAPS`
2       base + 0 (w[0])          x\ :sub:`1`
3       base + 1 (w[1])          x\ :sub:`TAPS+1`
j       base + j - 2 (w[j-2])    x\ :sub:`j-2`, for j = 4 to TAPS + 1
TAPS+2  base + TAPS (ignored)    d(n)
======  =======================  ========================================

Unit pipeline
-------------

An operation picked in cycle c goes through the following stages.

=========  ===========================================================
Cycle      Stage
=========  ===========================================================
c          operand selection from the slot context, operand registers
c + 1      four products, product registers
c + 2      combine (sums, accumulation of the residual, nu, eps)
c + 3      Gram update, rounding shift of a column, residual e(n)
c + 4      coefficient update with saturation, nu shift, divider start
c + 5      normalized Gram terms A', C', B' for the solve
=========  ===========================================================

The residual accumulator starts at 2\ :sup:`15`, so rs(acc, 16) is simply
bits 37:16 of the sum. The divider starts in cycle c + 4 of the determinant
and its quotient g is usable in cycle c + 21. A new division can start in the
cycle in which the previous quotient lands, so determinants must be at least
17 cycles apart. This holds for TAPS of 5 and more (T of 17 and more).

Programs
--------

Each slot task runs a fixed program of unit operations, in order. The
program is chosen from the task flags.

============  =====================================================  ==================
Program       Operations in order                                    Unit cycles
============  =====================================================  ==================
Update        slide (3), residual (TAPS), determinant, nu (2),       2 TAPS + 7
              eps, first column (TAPS)
Next          nu (2), eps, slide (3), second column (TAPS),          2 TAPS + 6
              residual (TAPS)
Fresh         residual (TAPS), rebuild (TAPS + ceil(TAPS/2))         2 TAPS + ceil(TAPS/2)
Plain         slide (3), residual (TAPS)                             TAPS + 3
============  =====================================================  ==================

Fresh is taken when ``task_fresh`` is set, Update in a phase-0 frame without
freeze, Next when the previous task of the same slot was an Update of the
same band, and Plain otherwise (frozen frames, and a phase-1 frame whose
previous frame did not solve). Every program fits T = 2 TAPS + 7, and an
assertion fires if a slot issues more than T operations.

At TAPS = 6 with no other slot competing for the unit, the operations issue
in these cycles (measured in the unit testbench):

=========  ==================================================================
Program    Issue cycles
=========  ==================================================================
Update     slide 11 to 13, residual 14 to 19, determinant 20, nu 23 and 24,
           g ready 41, eps 42, first column 45 to 50
Next       nu 3 and 4, eps 9, slide 11 to 13, second column 14 to 19,
           residual 20 to 25
Fresh      residual 10 to 18, rebuild 19 to 27
=========  ==================================================================

The residual leaves on ``res_valid`` four cycles after the last residual
operation, in cycle 22 to 23 of an update or fresh frame and in cycle 28 of a
next frame.

Arbitration
-----------

The three contexts (one per slot of the frame) issue into the one unit. Each
cycle the unit takes the ready operation of highest class, and the oldest
slot within a class:

1. every operation of an update-phase slot,
2. nu, eps and slide of a next-phase slot,
3. second column and residual of a next-phase slot.

An operation is ready when its inputs are marked valid in its context (read
data, Gram terms, residual, quotient, nu, eps or the updated coefficient). The
update frame takes the first class because its first column must be in the
coefficient memory before the next frame of the same band reads it.

Write-backs
-----------

The TAPS + 2 words of a slot are written in the write cycles of the slot two
later. The write job of a slot starts in cycle 2 T + TAPS + 6 and issues one
word in each cycle that is outside the read window of every slot that the
engine knows of (its own tasks, and the later slots of the same frame, which
are exactly T apart). Every engine with work in a slot follows the same rule
from the same task times, so at any cycle all writing engines write words of
the same slot and therefore to four different banks. The memory holds the
words before the next read of the band in cycle 3 T + 2, so no forwarding is
needed. Update, fresh and plain slots write r00 and e, r01 and then
w[0] to w[TAPS-1]. A next slot writes the coefficients first and its Gram
terms and residual last, because it computes them last.

``task_busy`` is high from the registered task until the last word of every
job has been issued and three more cycles have passed.

Limits
------

The table "Schedule of the engine" of the specification counts unit cycles,
and each program above keeps to it. The divider, however, needs about 21
cycles from the determinant to g, so the first column of an update slot is
issued about 45 cycles after its task, two slots later. When frames follow
each other with no gap, the first columns of slots 1 and 2 of an update frame
compete with the next frame, which needs T - 1 unit cycles of each slot. The
unit then has about two cycles too few per frame pair, the next frame falls
behind, and the write-back check fires. The unit testbench shows the effect:

=====================================  =========================  ===========
Frame spacing (three slots, TAPS 6)    Residual latency (update,  Result
                                       next)
=====================================  =========================  ===========
3 T + 12 cycles                        24, 41                     bit-exact
3 T + 5 cycles                         24, 48                     bit-exact
3 T, back to back                      24, more than 48           write-back
                                                                  check fails
=====================================  =========================  ===========

The next-frame residual also misses the bound of the specification
(2 T + 2 TAPS + 12 cycles after slot 0 for the last residual of a frame)
by about four cycles even with no competition.
