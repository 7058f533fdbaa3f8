Engine
======

``fbc_engine`` runs the order-2 affine-projection update of the specification
for the subbands that the scheduler gives it, one slot task at a time. It
contains one complex multiply unit (``fbc_cmac``, four 18 x 18 multipliers
with registered operands and registered products), the step divider
(``fbc_divider``, two quotient bits a cycle), three slot contexts, a read
sequencer, a write-back sequencer and the residual output register. The
ports are those of the table "Engine ports" of the interface document. Every
output comes from a flop and every input, the task fields included, is
registered before use.

Reset
-----

The ``rst_n`` port goes to one retiming flop with an asynchronous clear. Its
output drives the asynchronous reset of every other engine flop, so the port
reaches exactly one flop and the reset tree of the partition is timed from
inside. In test mode the port drives the reset pins directly, as in
``fbc_reset_sync``, so that scan controls them.

Slot cycles
-----------

Every engine counts slot cycles in the same way. Slot cycle 0 is the second
cycle after ``task_start`` is on the port, which is the cycle in which the
first read request of the slot is on ``bank_req_*``. All cycles below are
slot cycles unless a port cycle is named.

========================  ==============================  ===================
Event                     Slot cycles                     At TAPS = 6
========================  ==============================  ===================
``task_start`` on port    -2                              -2
read window               0 to TAPS + 2                   0 to 8
write-back words          TAPS + 3 to 2 TAPS + 4          9 to 16
next ``task_start``       T - 2 or later                  17 or later
========================  ==============================  ===================

The read window and the write cycles are the same for all four engines, so
a read of one engine never meets a write of another. The words of slot k
are written in the slot that starts with the second ``task_start`` after the
one of slot k, word i in slot cycle TAPS + 3 + i, in the order w[0] to
w[TAPS-1], the r00 word, the r01 word. The engine does not write at any
other time. If no ``task_start`` comes, the held words wait, and
``task_busy`` stays high while any word is held and for three cycles after
the last write, so that the word is in the SRAM.

A quiet task reads and forms its residual only. It holds no word, owes no
second column and writes nothing back.

Reads
-----

A read issued in slot cycle j returns in the response register at the end of
slot cycle j + 5 and is written into the slot context at the end of slot
cycle j + 6, so the unit can use it from slot cycle j + 7. x\ :sub:`m`
stands for x(n - m) and base for 16 times the local index of the band.

A slot that applies a second column reads in the order of its critical
path, the coefficients with the regressor values of the column first:

======  =======================  ========================================
Read    Coefficient address      History word
======  =======================  ========================================
j       base + j (w[j])          x\ :sub:`j+2`, for j = 0 to TAPS - 1
TAPS    base + TAPS (r00, e)     x\ :sub:`0`
TAPS+1  base + TAPS + 1 (r01)    x\ :sub:`1`
TAPS+2  base + TAPS (ignored)    d(n)
======  =======================  ========================================

Every other slot reads the Gram words and the four slide values first:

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
bits 37:16 of the sum. The divider is a radix-4 restoring divider with the
divisor, its double and its triple compared in parallel. It starts in cycle
c + 4 of the determinant, runs eight cycles and gives the same quotient
floor(mu · 2\ :sup:`15` / Dn) as a bit-serial divider. Its quotient g is
usable in cycle c + 14, and determinants must be at least nine cycles apart.

Programs
--------

A slot task runs two threads of unit operations, each in its own order. The
residual thread carries the path to e(n), the other thread the solve or the
Gram terms. The update also computes the second numerator and its eps right
after its first column, so the next frame of the band starts its second
column as soon as its reads arrive.

============  ===========================================  ==================================================
Program       Residual thread                              Other thread
============  ===========================================  ==================================================
Update        slide (3), residual (TAPS)                   determinant, nu (2), eps, first column (TAPS),
                                                           second nu (2), second eps
Next          second column (TAPS), residual (TAPS)        slide (3)
Fresh         residual (TAPS)                              rebuild (TAPS + ceil(TAPS/2))
Plain         slide (3), residual (TAPS)                   none
Quiet         residual (TAPS)                              none
============  ===========================================  ==================================================

Quiet is taken when ``task_quiet`` is set, Fresh when ``task_fresh`` is set,
Update in a phase-0 frame without freeze, Next in a phase-1 frame when the
previous task of the same slot was an Update of the same band, and Plain
otherwise. The update thus takes 2 TAPS + 10 unit cycles and the next frame
2 TAPS + 3, which is 4 TAPS + 13 for the pair against 2 T = 4 TAPS + 14.

Arbitration
-----------

Each cycle the unit takes, among the ready first operations of the six
threads, the one with the least slack, and the older slot on a tie. The
slack of an operation is its latest issue cycle less the cycles since its
task. The latest issue cycles are derived from three limits:

* the frame's last residual, due in slot cycle 2 T + 2 TAPS + 6 of slot 0,
  taken RESIDUAL_MARGIN = 4 cycles later in the ranking,
* the write-back, where w[i] of an update must be final before slot cycle
  2 T + TAPS + 3 + i and the Gram words and the residual before slot
  cycle 2 T + 2 TAPS + 3,
* the next task of the same slot, before which the update must have its
  second eps.

The margin gives the write-backs precedence over the residual bound when the
two meet. An operation is ready when its inputs are marked valid in its
context (read data, Gram terms, residual, quotient, nu, eps or the updated
coefficient).

Measured schedule
-----------------

At TAPS = 6, in port cycles from ``task_start`` of the slot:

===========================================  ==========  ==============
Step                                         Alone       Back to back
===========================================  ==========  ==============
quotient g of an update                      31          31 to 39
last product of the first column             42          43 to 50
residual of an update                        22          -
residual of a next frame                     25          -
last residual of a frame, from slot 0        27          up to 68
===========================================  ==========  ==============

Verification
------------

``python3 tests/engine/run_engine_test.py`` builds the testbench with
Verilator and runs the scenarios against the reference model of the
project. The testbench pulses ``task_start`` every T cycles within a frame,
with the gaps of each scenario between frames, and one more frame of bare
``task_start`` pulses at the end so that the last words are written. It
checks every residual, every write-back word together with its cycle, that
no other write happens and that ``task_busy`` is low at the end. It also
reports the last residual of each frame against the bound of the timing
contract, 2 T + 2 TAPS + 12 port cycles after the frame's slot 0 starts,
and fails the scenario if the bound is exceeded.

Limits
------

The write-backs are final in time for every gap between frames that the
scenarios cover, from 0 up. The residual bound is met when a frame has one
slot on the engine, and is exceeded by up to six cycles when the engine has
all three slots of an update frame.

============================  ===================  ===========
Scenario                      Last residual        Bound
============================  ===================  ===========
single_band, small_step       27                   62
three_slots_typical           65                   62
back_to_back, random_gaps     68                   62
============================  ===================  ===========

An update slot needs 2 TAPS + 10 unit cycles against T = 2 TAPS + 7, and
a frame of three update slots must finish two full solves and the third
residual within 2 T + 2 TAPS + 6 slot cycles, which leaves no room for the
latency from the slide to the quotient. Meeting the bound at TAPS = 6 needs
either a faster solve path (a bypass of the response register into the
operands and a four-bit divider) or the second numerator moved out of the
update frame.

The scenarios were run at TAPS = 6 only. At TAPS = 7 the same ranking
leaves w[0] of an update slot late in the back-to-back scenarios, so the due
cycles of the update thread must be tuned again before TAPS is changed.

Size and timing
---------------

The flow synthesis (``make synth BLOCK=fbc_engine``) at TAPS = 6 gives the
following, before placement:

=============================  ============
Quantity                       Value
=============================  ============
cells, with buffers            103,780
cells, without buffers         52,851
flops                          5,297
inferred clock gates           93
=============================  ============

A plain mapping (``synth -flatten``, ``dfflibmap`` and ``abc`` with the slow
liberty) gives 44,846 cells. OpenSTA on the synthesized netlist at the slow
corner, with 0.425 ns of setup uncertainty, a late derate of 1.05 and
``test_mode`` and ``scan_en`` held at 0, reports a worst register path of
-15.9 ns. It starts at the program of a slot context and runs through the
step decode, the readiness, the six-way pick and the operand selection into
the operand registers of the unit, all in one cycle. The reset tree from the
retiming flop is not buffered before placement, so its recovery paths are
not meaningful at this stage.

