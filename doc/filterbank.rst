Filterbanks
===========

The top contains two analysis filterbanks (``fbc_analysis``, instances
``u_rx_analysis`` and ``u_ref_analysis``) and one synthesis filterbank
(``fbc_synthesis``, instance ``u_synthesis``). Each one owns a single-port
64 x 64 memory (``fbc_sram_sp64x64``) and one shared bank of four real
multipliers. The arithmetic is the one of the specification (sections
Analysis filterbank and Synthesis filterbank), bit for bit, and the
reference model in ``model/`` is the golden for every test.

Both units keep their work in a fixed order behind a handshake, so you only
have to respect the ports below, and the memory maps, schedules and
latencies that follow hold for every frame.

Analysis filterbank
-------------------

Ports
~~~~~

==================  =====  ======  ==============================================================
Port                Dir    Width   Function
==================  =====  ======  ==============================================================
``clk``             in     1       clock
``rst_n``           in     1       synchronized reset, asynchronous at the flops
``clear``           in     1       memory clear, 256 cycles after reset
``in_valid``        in     1       sample valid
``in_ready``        out    1       sample accepted when valid and ready are high
``in_data``         in     32      sample, I in 31:16 and Q in 15:0
``frame_full``      out    1       the next frame without a command has all 8 samples held
``cmd_valid``       in     1       command for that frame, taken only while ``frame_full``
``cmd_discard``     in     1       1 drops the frame (squelch), 0 processes it
``bin_valid``       out    1       subband sample valid
``bin_ready``       in     1       subband sample taken when valid and ready are high
``bin_band``        out    4       band b of the sample
``bin_data``        out    32      X[b], I in 31:16 and Q in 15:0
``bin_last``        out    1       sixteenth sample of the frame
``busy``            out    1       work in progress or samples held
==================  =====  ======  ==============================================================

Operation
~~~~~~~~~

Samples go into a register buffer of two frames (16 samples), so while one
frame waits for its command the unit takes the eight samples of the next
one. ``in_ready`` falls only when both frames are full.

The polyphase sums of a frame are built while its samples arrive. The 56
old samples come from the delay-line memory, two per word, and each word
feeds the four multipliers (I and Q of two samples, each times its
prototype tap). The frame's own words are multiplied straight from the
buffer as soon as two samples of a word are held. The first term of each
branch starts its sum, so the old and the new words may come in any order.
Each sum starts from the rounding constant 2\ :sup:`14`, so u[k] is a plain
shift and saturation of it.

The transform then runs on the same multipliers, one complex product a
cycle. It takes the 16 steps (b1, k2) in the order b1 = 0 to 3 and, inside
each group, k2 = 3, 2, 1, 0. Columns 1 and 0 carry the newest samples,
so the transform starts one cycle after the frame's last word has
entered the multipliers. The multipliers are 16 x 16, so a branch sum
enters them without its four low bits. Those bits are multiplied by the
twiddle as four rows of shifted factors beside the multipliers, and the
result is added to the twiddle product with its weight. The four twiddle
products t[k2][b1] of a group are kept, and with the last of them the
group moves into the hold register. The four bins b1 + 4·b2 of the group
are then rounded and saturated into the output register one at a time,
each when the bin before it is taken. The first bin (b2 = 0) is the plain
sum of the incoming products. The held products k2 = 1 to 3 are stored
already turned by j\ :sup:`k2` and are turned once more with every bin
taken, so every later bin is a plain sum as well. A held product is kept as
a value and a carry bit that stand for their sum, so a negation inverts
both and a turn needs no adder. Each bin sum is three carry-save levels,
with the rounding constant as one operand, and one adder. The select
between the incoming and the held products is registered a cycle ahead
from the next-state values. The bins therefore come in this fixed order:

=========  ======================================
Position   Band
=========  ======================================
0 to 3     0, 4, 8, 12 (bank 0, local index 0 to 3)
4 to 7     1, 5, 9, 13 (bank 1)
8 to 11    2, 6, 10, 14 (bank 2)
12 to 15   3, 7, 11, 15 (bank 3)
=========  ======================================

Four bins in a row go to one bank. If the two analysis
filterbanks are commanded in the same cycle, their bins meet on the same
bank's history port. You must therefore offset the two streams by four
bins or queue one of them.

The bins of a frame may be computed before its command arrives. They then
wait in the hold register with ``bin_valid`` low, and the pipeline behind
them stalls. A commit command opens the stream, and the frame's four words
are written into the delay line while the bins leave. After those four
writes the front frame is released, so ``frame_full`` can rise for the
next frame while the last bins are still being taken.

A discard command drops the frame. The delay line, the write position and
every other state stay as they were before the frame, so the next frame is
processed as if the discarded one had never been received. The unit then
restarts the old-sample sums of the next frame from the memory.

Delay-line memory map
~~~~~~~~~~~~~~~~~~~~~

The memory is a ring of eight frame slots of four words. Slot s is the
committed frame count modulo 8, so only committed frames advance it, and a
discarded frame's samples are never written. A frame's old samples are
the seven slots before its own.

===========  =====================================================
Address      Content
===========  =====================================================
4·s + i      samples 8F + 2i (bits 63:32) and 8F + 2i + 1 (31:0)
             of the committed frame F in slot s, i = 0 to 3
32 to 63     unused, cleared after reset
===========  =====================================================

Every write is a full word, so the bit mask is tied to all ones. A word
at frame distance d (1 to 7) and index i adds to branches 2g + 1 and 2g,
where g = 7 - i for odd d and g = 3 - i for even d, with taps
h[2g + 1 + 16m] and h[2g + 16m], m = d >> 1. The frame's own word i
(d = 0) adds to g = 3 - i.

Schedule
~~~~~~~~

The memory answers a read three cycles after it is issued (address
register, macro, capture register). The multipliers and the memory port are
used in phases:

=============  ==========================================  ===============
Phase          Work                                        Cycles
=============  ==========================================  ===============
prepare        28 reads of old words, own words in gaps    28 + 4
newest         own words that arrive later                 1 each
transform      16 steps, four bins per group               16
commit         four writes, during the transform or bins   4
=============  ==========================================  ===============

With all samples waiting and every command given at once, the unit
completes a frame every 55 cycles, against the 57 cycles (3·T at
TAPS = 6) that the engines need. It therefore never holds up a frame at
the saturated input rate.

Latency
~~~~~~~

=====================================================================  =========
Case                                                                   Cycles
=====================================================================  =========
command to last bin, command in the cycle after ``frame_full`` rises   25
command to last bin, bins already waiting                              16
eighth sample accepted to first bin                                    11
=====================================================================  =========

The first row is the normal case at 15.36 Msps. Of its 25 cycles, 15 are
the bins after the first one, 2 bring the newest word into the multipliers,
3 issue the rest of the first group and 5 are the transform pipeline
(rounding, butterfly, multiply, twiddle sum, group sum).

Synthesis filterbank
--------------------

Ports
~~~~~

==================  =====  ======  ==============================================================
Port                Dir    Width   Function
==================  =====  ======  ==============================================================
``clk``             in     1       clock
``rst_n``           in     1       synchronized reset, asynchronous at the flops
``clear``           in     1       memory clear, 256 cycles after reset
``e_valid``         in     1       write E[``e_band``] of the next frame
``e_band``          in     4       band b
``e_data``          in     32      E[b], I in 31:16 and Q in 15:0
``e_free``          out    1       the buffer may be written (low during the clear and while a block reads it)
``start_valid``     in     1       start of one block
``start_ready``     out    1       start taken when valid and ready are high
``start_mode``      in     2       0 normal, 1 mute, 2 squelch
``out_valid``       out    1       output sample valid
``out_ready``       in     1       output sample taken when valid and ready are high
``out_data``        out    32      y[j], I in 31:16 and Q in 15:0, j = 0 to 7 in order
``busy``            out    1       work in progress or output held
==================  =====  ======  ==============================================================

Operation
~~~~~~~~~

E is written into a 16-entry register buffer, and a later write of a band
replaces the earlier one. A band that is not written for a frame keeps its
last value. The transform reads the buffer itself, so ``e_free`` falls in
the cycle after a normal or mute start is taken and rises again 18 cycles
later, when step 17 of the schedule has read it for the last time. You
must write E only while ``e_free`` is high. A write in the cycle of the
start is still part of the block being started. A squelch start leaves
``e_free`` high.

``start_ready`` is high once the overlap-add sums of the next block are
prepared and every sample of the previous block has left. The modes are:

=======  ==================================================================
Mode     Effect
=======  ==================================================================
0        the block is computed, v is stored, y is sent
1        the block is computed and v is stored, eight zero samples are sent
2        eight zero samples are sent, no state changes and E is ignored
3        taken as 2
=======  ==================================================================

The zero samples of modes 1 and 2 are ready in the cycle after the start.

The transform handles one step (b1, k2) a cycle in groups of one column,
k2 = 3, 2, 1, 0. The first stage sums the four rotated E values of the step
into a register, then the multipliers form s1·conj(V(b1·k2)), and four
accumulators sum the second stage over b1. Each accumulator starts from the
rounding constant 2\ :sup:`13 + SYNTHESIS_SHIFT`, so v is a shift and
saturation of it. The turn of each accumulator's operand and the choice of
the constant as the start value are registered a cycle ahead, from the
copy of b1 one stage earlier. A finished column gives v[k2], v[4 + k2], v[8 + k2] and
v[12 + k2]. The first two go to memory for later blocks. The last two are
this block's terms of y[7 - k2] and y[3 - k2], which one more multiplier
step adds to the prepared sums before the two samples are rounded into the
eight-entry output buffer.

Vector memory map
~~~~~~~~~~~~~~~~~

The memory is a ring of eight frame slots of eight words. Slot s is the
count of computed blocks (modes 0 and 1) modulo 8.

===============  ============================================
Address          Content
===============  ============================================
8·s + w          v[w] (bits 63:32) and v[w + 4] (31:0), w = 0 to 3
8·s + 4 + w      v[8 + w] (bits 63:32) and v[12 + w] (31:0)
===============  ============================================

Block f reads the upper words of the frames at even distance d and the
lower words at odd distance (d = 1 to 7). Either way, word w adds to
y[7 - w] and y[3 - w] with taps h[56 + w - 8d] and h[60 + w - 8d]. Every
write is a full word, so the bit mask is tied to all ones.

Schedule
~~~~~~~~

A computed block follows a fixed schedule. Its steps are counted from 0,
the cycle after the start is taken. The schedule keeps the multipliers and
the memory port free of collisions without arbitration.

=======================  =================================================
Steps                    Work
=======================  =================================================
0 to 7                   first-stage sums, columns k2 = 3 and 2
9 to 12, 14 to 17        first-stage sums, columns k2 = 1 and 0
9, 14, 19, 22            last products of y for columns 3, 2, 1, 0
8 and 9, 12 and 13       memory writes of columns 3 and 2
17 and 18, 22 and 23     memory writes of columns 1 and 0
20, 21, 24 to 49         28 reads of old words for the next block
54                       last sum of the next block complete
=======================  =================================================

A block takes 56 cycles from start to start, within the 57 cycles of a
frame at TAPS = 6. After the clear, the unit runs the read part of the
schedule once on the cleared memory.

Latency
~~~~~~~

=================================================  =========
Case                                               Cycles
=================================================  =========
start to first output sample (y[0])                13
start to y[1], y[2], y[3]                          18, 23, 26
start to last output sample (y[7])                 30
=================================================  =========

Widths and rounding
-------------------

Every sum is exact. Each rounding shift rs(a, s) is done by starting its sum
from 2\ :sup:`s-1`, which gives the same result as adding the constant at
the end.

=================================  =======  ==============================================
Value                              Bits     Bound
=================================  =======  ==============================================
polyphase sum                      31       2\ :sup:`15` · 23060 plus the constant
branch sum a                       20       4 · 2\ :sup:`17`
analysis twiddle product t         35       2\ :sup:`19` · 23170, below 2\ :sup:`34`
analysis bin sum A                 37       4 · t
synthesis first stage s1           18       4 · 2\ :sup:`15`
synthesis twiddle product s2       33       2\ :sup:`17` · 23170, below 2\ :sup:`32`
synthesis second stage s3          35       4 · s2
overlap-add sum                    32       2\ :sup:`15` · 39285 plus the constant
=================================  =======  ==============================================

Each width holds its bound with a sign bit. The polyphase bound uses the
largest sum of tap magnitudes over the four taps of one branch (23060),
and the overlap-add bound the largest sum over the eight taps of one output
sample (39285), both from the generated prototype. A new prototype needs
these two sums checked again.

Memory clear
------------

While ``clear`` is high, each unit writes zeros into every word of its own
memory with its own address counter. It takes no sample, command, E value
or start. The delay line then holds the zero samples of the specification,
and the first block after the clear sees v = 0 for every earlier frame.

Verification
------------

The testbenches in ``tests/filterbank/`` run each unit against the reference
model, word for word. You run them from the repository root.

::

   python3 tests/filterbank/run_filterbank.py

The script builds both testbenches with Verilator, writes the stimulus and
the model's results under ``build/filterbank/``, and runs these cases:

==========================  =====================================================================
Case                        Content
==========================  =====================================================================
analysis_paced              15.36 Msps input, random discards, bins taken at once
analysis_backpressure       random input gaps, ``bin_ready`` 55%, late commands, reset mid-run
analysis_saturated          input at full rate, commands 57 cycles apart
analysis_squelch            a run of ten discards and scattered single discards
synthesis_normal            normal blocks, E in band order
synthesis_modes             mixed modes, shuffled and repeated E writes, ``out_ready`` 50%, reset
synthesis_saturated         starts 57 cycles apart
==========================  =====================================================================

Each case mixes full-scale, medium, small, tone and extreme frames, so the
saturations of u, X, v and y are exercised. The testbench also checks
that no port is active during the clear and that ``busy`` falls at the end.
All seven cases pass.

Trial synthesis
---------------

``tests/filterbank/synthesize.tcl`` synthesizes one unit with the steps of
the project synthesis stage (Booth multipliers, inferred clock gates,
delay-driven mapping to the slow 1.08 V, 125 C cells). The table gives that
synthesis of the RTL of commit cecae8b. Timing is from OpenSTA on the
netlist with ideal wires, a 7.5 ns clock and 225 ps uncertainty, so the
slack figures are estimates.

====================  ==========  ==========
Figure                Analysis    Synthesis
====================  ==========  ==========
cells                 24,635      20,913
flops                 2,778       2,305
inferred clock gates  35          29
cell area (um2)       388,421     342,397
worst flop to flop    4.01 ns     4.46 ns
====================  ==========  ==========

The macro's read data into the wrapper's capture register is the longest path
(5.15 ns). Scan insertion is not part of these figures. Each unit has four
real multipliers (16 x 16 in the analysis, 18 x 16 in the synthesis). With
their product registers they take about 7,000 and 8,700 cells, more than a
quarter and two fifths of the unit, and no other group of registers with
its input logic comes near that.

Timing in the top
-----------------

In the top, the filterbanks are mapped together with the rest of the top
level, and their worst paths are longer than in the trial synthesis. The
bin output register of both analysis units was the worst endpoint of the
top after placement. Its select is now registered a cycle ahead, and each
bin is a carry-save sum of registered parts (see Analysis filterbank,
Operation), which takes the select out of the path. The selects of the
synthesis unit's column accumulators are registered in the same way. The
table gives the worst setup slack of each register group after placement
at the slow corner, with placement parasitics and ideal clocks, for the
RTL before and after the change (commit cecae8b). Both placements are read
with the same engine abstract, and the figures are estimates.

=======================================  ==========  ==========
Register group                           Before      After
=======================================  ==========  ==========
RX analysis bin output (``hold_bin``)    -0.601 ns   +0.234 ns
reference analysis bin output            -0.471 ns   +0.282 ns
synthesis column register (``vector``)   -0.010 ns   +0.465 ns
analysis polyphase accumulators          -0.272 ns   +0.033 ns
analysis multiplier operands             +0.144 ns   -0.089 ns
synthesis products                       -0.021 ns   +0.043 ns
=======================================  ==========  ==========

The placement after the change was legalized with a wider displacement
limit than the flow's, because the flow's legalization failed on seven
port and repair buffers. The placement repairs only the worst
paths, so the groups near zero move by about 0.3 ns from one placement to
the next. In the synthesized top netlist, before placement, the worst
filterbank paths are the multiplier products of both units, with a slack
of -1.1 to -1.4 ns.
