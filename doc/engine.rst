Engine
======

``fbc_engine`` runs the order-2 affine-projection update of the specification
for the subbands that the scheduler gives it, one slot task at a time. It
contains one complex multiply unit (``fbc_cmac``, four 18 x 18 products
whose Booth rows are summed over two cycles, each product negated on
request), the step divider
(``fbc_divider``, two quotient bits a cycle), three slot contexts, the pick
stage that chooses the next unit operation, a read sequencer, a write-back
sequencer and the residual output register. The ports are listed in
Interface of feldspar-fbc, section Engine ports. Every output comes from a
flop and every input, the task fields included, is registered before use.

Reset
-----

The ``rst_n`` port goes to one retiming flop with an asynchronous clear. Its
output drives the asynchronous reset of every other engine flop, so the port
reaches exactly one flop and the reset tree of the partition is timed from
inside. In test mode the port drives the reset pins directly, as in
``fbc_reset_sync``, so that scan controls them.

The control state has the reset. It holds the programs, step counters,
availability flags, held words, the pick and the unit tags. The data registers (history
words, coefficients, Gram terms, sums, products and the intermediate
values of the post stages) have none. Their contents are used only under a
flag that the reset clears, and a reset on them would put the reset net into
their load enables.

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

An operation is picked one cycle before its operand cycle c and then goes
through the following stages.

=========  ===========================================================
Cycle      Stage
=========  ===========================================================
c - 1      pick among the six threads, one-hot operand selects
c          operand selection from the slot context, Booth rows of the
           four products and their first carry-save level, registers
c + 1      four products (four carry-save levels and one adder),
           product registers
c + 2      combine (sums, accumulation of the residual, nu, eps)
c + 3      Gram update, rounding shift of a column, residual e(n),
           normalized determinant, Gram sums plus regularization
c + 4      coefficient update with saturation, nu shift, divider start,
           normalizing shift of the Gram terms
c + 5      normalized Gram terms A', C', B' for the solve
=========  ===========================================================

Each post stage reads the values of its slot context through a one-hot
select that is registered for that kind of operation alone, and the values
that a later stage needs are carried in stage registers. No stage indexes
the contexts by a binary number, so no single flop drives the context
multiplexers of a stage. The Gram terms r00 and r01 have one adder per
context. A product that an operation subtracts is negated in the unit by
the signs of its Booth digits, so the combine stage only adds. The Gram
terms that the sliding update removes leave the combine stage inverted, and
their carry enters the Gram adder as the carry of a one-bit wider adder.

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

Each cycle the pick stage takes, among the ready first operations of the
six threads, the one with the least slack, the older slot on a tie and the
lower thread on a full tie. The slack of an operation is its latest issue
cycle less the cycles since its task. The latest issue cycles are derived
from three limits:

* the frame's last residual, due in slot cycle 2 T + 2 TAPS + 6 of slot 0,
  taken RESIDUAL_MARGIN = 4 cycles later in the ranking,
* the write-back, where w[i] of an update must be final before slot cycle
  2 T + TAPS + 3 + i and the Gram words and the residual before slot
  cycle 2 T + 2 TAPS + 3,
* the next task of the same slot, before which the update must have its
  second eps.

The margin gives the write-backs precedence over the residual bound when the
two meet. An operation is ready when its inputs are marked available in its
context (read data, Gram terms, residual, quotient, nu, eps or the updated
coefficient).

Every input of the pick is a register, so the pick is a flat comparison:

=====================  ===================================================
Register               Contents, per thread
=====================  ===================================================
head step              operation, index, one-hot history and coefficient
                       masks of its operands, the flags it waits for
due cycles             latest issue cycles of the head step and the next
slack                  slack of the head step in this cycle
=====================  ===================================================

The head step and the due cycles change only when the thread is picked or
a task starts. Each pair of ready threads is compared on slack and age in
parallel, and the result is registered as one-hot selects of the history
word, the coefficient and the context for the operand cycle.

An availability flag is set one cycle before its value is in the context
register (from the read tag one cycle before the response register, and
from the unit tag one stage before the result), so a ready step can be
picked one cycle ahead of its operand cycle. The operand cycles are
therefore those of a pick in the operand cycle itself, and the divider
claim is kept for the operand cycle in the same way.

Measured schedule
-----------------

The unit test (see Verification) gives the following cycles at TAPS = 6,
counted in port cycles from ``task_start`` of the slot. The operand cycles
of the unit are those of the table, and the pick is one cycle earlier.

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

You run the unit test with ``python3 tests/engine/run_engine_test.py``.
It builds the testbench with Verilator and runs the scenarios against the
reference model of the project. The testbench pulses ``task_start`` every T cycles within a frame,
with the gaps of each scenario between frames, and one more frame of bare
``task_start`` pulses at the end so that the last words are written. It
checks every residual, every write-back word together with its cycle, that
no other write happens and that ``task_busy`` is low at the end. It also
reports the last residual of each frame against the bound of the timing
contract, 2 T + 2 TAPS + 12 port cycles after the frame's slot 0 starts,
and fails the scenario if the bound is exceeded. The testbench log of each
scenario (``R`` and ``W`` lines with their port cycles and the busy count)
is written to the build folder, so two versions of the RTL can be compared
cycle by cycle with ``cmp``.

``python3 tests/engine/compare_engines.py ENGINE`` does that comparison
over random task streams with the scheduler's timing: slots T apart, any
gap between frames, counts of 1 to 12 slots and quiet, fresh and freeze
frames. It runs each stream on the RTL and on the engine source ENGINE and
reports every stream whose log differs, so it shows whether a change that
the scenarios leave alone, such as a mutant, can reach the engine's ports.

You test the engine where it stands in the top with
``signoff run signoff/fbc_engine.toml --only lock,design,bench`` and
``signoff run signoff/fbc_top.toml --only lock,design,bench``.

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
update frame. Until then the slot of T cycles is a listed miss (CI step
``engine_unit``), and the latency of the specification ("Latency") counts
the last residual at 68 cycles after slot 0.

The write-back of an update has no spare cycle. In the scenarios, 333 of
the 3,426 coefficient words of update slots are written into their register
in the cycle just before their write request, so the least-slack ranking
meets these limits exactly. A unit with one more pipeline stage (a product
stage of two cycles) leaves w[0] of slot 1 late in ``back_to_back``,
``random_gaps``, ``wrap_history`` and ``gap_sweep``. The unit latency must
therefore not grow unless the due cycles are tuned again, and that would
move the residuals further past their bound. The ranking margin does not
buy the bound either. With RESIDUAL_MARGIN = 2 the worst frame still ends
68 cycles after its slot 0, and with RESIDUAL_MARGIN = 0 w[0] of slot 1
misses its write-back in ``back_to_back``, ``random_gaps`` and
``wrap_history``.

The scenarios were run at TAPS = 6 only. At TAPS = 7 the same ranking
leaves w[0] of an update slot late in the back-to-back scenarios, so the due
cycles of the update thread must be tuned again before TAPS is changed.

Size and timing
---------------

The flow synthesis of the engine RTL of commit c4c516c at TAPS = 6 (record
"Engine full pass on the restructured RTL"), run as
``FLOW_BLOCK=fbc_engine FLOW_SYNTH_DIR=<folder> FLOW_THREADS=3 yosys -q -c
flow/stages/synth.tcl``, gives the following before placement.

=============================  ============
Quantity                       Value
=============================  ============
cells, with buffers            60,212
cells, without buffers         48,687
flops                          6,975
inferred clock gates           97
cell area                      815,830 um2
=============================  ============

OpenSTA on that netlist with the slow Liberty
(``sg13g2_stdcell_slow_1p08V_125C.lib``), ``constraints/fbc_engine.func.sdc``
and ``set_case_analysis 0`` on ``test_mode`` and ``scan_en`` reports a worst
setup slack of +2.15 ns over the 7,159 register and port endpoints, none of
them failing. These figures have no wires and are estimates. The worst endpoints are the product registers (+2.15 to
+2.51 ns, from the carry-save registers of the unit) and the coefficient
registers (+2.26 ns, from the column term). The pick stage has +3.4 ns and
the operand cycle +3.2 ns. The reset tree from the retiming flop is not
buffered before placement, so its recovery paths are not meaningful at this
stage.

The timing at this stage depends on the depth of the deepest logic cone as
much as on each path. ``flow/stages/abc.script`` maps without a delay
target (the ``-D`` of the synthesis script does not change the netlist), and
ABC then maps the adders as slowly as the deepest cone allows and buffers
most nets. When the whole carry-save tree of the products is in the product
cycle, the synthesis gives 47,342 buffers and a worst slack of +0.04 ns.
With its first level in the operand cycle, the deepest cone is 26 cells
(the coefficient update and r00) and ABC adds 11,525 buffers.
