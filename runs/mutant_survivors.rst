Mutant survivors
================

``signoff run signoff/fbc_top.toml --only lock,design,bench,mutants -j 2``
on the registered RTL (commit f0501ec) drew seven survivors: 27 of 30
mutants caught over all modules and 16 of 20 in control logic, against bars
of 26 and 14.

One survivor was a gap in the testbench. With ``frame_last && !frame_take``
stuck at 0 in ``fbc_ref_ingress``, ``ref_ready`` stays high in the cycle
after a frame's last reference sample, so the port can take the next
frame's first sample before the frame is commanded. The data at the outputs
do not change, so no check saw it. The testbench now checks that after a
port accepts the eighth sample of a frame its ready stays low for the next
two clock edges, since a frame is commanded two cycles after its last
sample at the earliest. With no mutant, every run sees at least three
cycles; the mutant fails all 12 runs.

The other six change no output of the chip. The tool could not prove that
within its one-minute limit, so they count as survivors. A copy of the
testbench that prints every port in every cycle, run on each mutant over
the 12 runs and seven further stimuli (saturated, random stall and test
mode variants among them), showed no difference at any port.

=====  ==============================================  ===============================================
Draw   Mutant                                          Why no output changes
=====  ==============================================  ===============================================
31     engine 3, ``context_bank`` bit                  feeds only a range compare that is true for
                                                       either value of the bit
19     engine 1, ``context_prog`` in the due lookup    the compare serves only the plain program at
                                                       step 11, and that program has 9 steps
25     engine 1, program length                        changes only ``task_busy``, which drives
                                                       nothing but the engine's clock gate enable
                                                       (the clock stays on longer)
93     engine 1, ``context_active[1]`` in              every cycle it drops is still covered by
       ``task_busy``                                   another term of the clock gate enable
100    engine 0, coefficient 5 not loaded in a         the register keeps the value written back to
       second-column task                              the bank by the same context a frame earlier
107    engine 2, ``second_pending`` written in idle    each value written is the task's own or is
       cycles                                          overwritten before any task reads it
=====  ==============================================  ===============================================

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
caught, all modules                    27 of 30    27 of 30
caught, control logic                  16 of 20    17 of 20
simulation time, all 12 runs           8.0 s       10.0 s
``bench_rx_msps``                      18.713      18.713
``bench_rx_to_residual_ns``            4590        4590
=====================================  ==========  ==========

The six are listed as weaknesses of the proof step, not of the design: a
power-saving enable whose extra cycles nothing uses (25, 93) is the kind of
mutant the tool replaces when its proof ends in time.

Survivors after the queue of four reads
---------------------------------------

After the RTL changes of the merge 3af8ffb (the zero flag of the first
refill frame, the egress flop ``block_coming``, the queue of four reads),
the top's draw caught 24 of 30 mutants over all modules. On the bench of
commit 45b132e,
``signoff run signoff/fbc_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mutants_check``
gave the following (mutants 987 s):

=====================================  ==========================================
Item                                   Result
=====================================  ==========================================
bench                                  15 of 15 items passed
coverage                               lines 99.847%, branches 99.694%
mutants, all modules                   25 of 30 (83.3%, bar 85%), 4 others
                                       proved equivalent
mutants, control logic                 17 of 20 (85%, bar 70%), 2 others proved
                                       equivalent
``bench_rx_msps``                      18.713
``bench_rx_to_residual_ns``            4590
``bench_late_ref_rx_to_residual_ns``   4995
=====================================  ==========================================

Mutant 19 sets ``block_start`` from the synthesis start request alone, so
the egress holds a reply from the request rather than from the start. After
the quiet frame that sets squelch, the first squelched start waits for the
synthesis to finish the block before it, about 25 cycles after that block's
last word. A reply that is ready in those cycles waits for the squelched
block, and the replies behind it also wait for the next squelched block. The testbench now fails a paced run
without stalls when a reply leaves more than 60 cycles after its read, as
Top of feldspar-fbc, section "Output stream", allows while the reads keep
to four in any 60 cycles. The squelch run places four reads right after
the last word of a block (``+reads=D``). Its slowest reply takes 28 cycles
without a mutant and 66 to 88 cycles at each of its seven squelch entries
with mutant 19, which fails the run at the first.

Mutants 7, 20, 26 and 30 were written by hand into copies of the RTL, and
all five survivors were simulated from the mutated netlist of the run, each
chosen by ``+signoff_mutant``, with a copy of the bench that logs every port
change. The hand copies and the netlist show the same port behaviour in all
12 runs. The netlist also shows which loop copy each engine mutant sits in.

=====  ==============================================  ===================================================
Draw   What the mutant changes                         What reaches the ports
=====  ==============================================  ===================================================
7      ``refill_fresh`` takes the inverted             Only the cycle of one block. Changes are taken at
       compare, so frame G+24 after a refill is not    even frames, so G is odd, and so is G+24: it makes
       fresh                                           no update and owes no second column, because G+23
                                                       is frozen. No band has the zero flag at G+24,
                                                       since the plan changes only from a fresh frame and
                                                       ``member`` follows every fresh refill frame. What
                                                       is left is a slide of the Gram terms in place of a
                                                       rebuild of the same value. The first computed
                                                       block after each refill leaves one cycle later
                                                       (six blocks in the squelch run, one in
                                                       ``loud_echo``), with the same samples.
30     ``completion_pending`` never rises, so a        Only the cycle of a header. A reply reads the
       header right behind a write packet is taken     registers as its words leave, at least two cycles
       one cycle sooner                                after the write has reached them. A write behind a
                                                       write has the same frame F, since no sample comes
                                                       between them, so the change queue decides the
                                                       same one cycle sooner. Replies to reads behind a
                                                       write leave a cycle sooner (``packets``,
                                                       ``reset_b``), and in ``back_to_back`` at saturated
                                                       pace ``rx_ready`` rises 1 to 4 cycles sooner.
20     engine 1, slot 0: the program compare of a      None, for any input: the compare serves the plain
       due look-up with bit 0 stuck at 0               program at step 11, and that program has 9 steps.
26     engine 1, slot 0: the fresh program's second    None, for any input: ``task_busy`` only opens the
       thread counts as 0 steps in ``context_active``  engine's clock gate, which stays open through the
                                                       frame's slots 1 and 2 while the rebuild runs.
33     engine 3: bit 2 of a slot index range compare   None, for any input: the compare is true for either
       stuck at 0                                      value of the bit.
=====  ==============================================  ===================================================

Mutants 7 and 30 move a port event by one cycle with the same values, and
no document gives the cycle of the first block after a refill or of a
header behind a write, so a check of either would follow the RTL rather
than the specification. The top's draw stays at 25 of 30, below its bar,
and ``fbc_top:mutants:all`` is a listed miss.

After the reply mends
---------------------

Commit 0e5cb37 keeps the registers in each reply queue entry when its read
is taken and lets a reply take the boundary after one block has gone ahead
of it. On the bench of commit 2e0cd38 (letters W and E of ``+reads`` and
the run under back-pressure),
``signoff run signoff/fbc_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/top_function_s15``
gave:

=====================================  ==========================================
Item                                   Result
=====================================  ==========================================
bench                                  15 of 15 items passed, 147 s
coverage                               lines 99.847%, branches 99.694%
mutants, all modules                   25 of 30 (83.3%, bar 85%), 4 others
                                       proved equivalent
mutants, control logic                 17 of 20
=====================================  ==========================================

The draw and the survivors are those of the section above (7, 20, 26, 30
and 33). Mutant 30 still moves only the cycle of a header behind a write.
A read taken that cycle sooner is kept in its queue entry a cycle later, and
the write has reached the registers by then, so the reply holds the same
values. The row ``fbc_top:mutants:all`` stays listed.
