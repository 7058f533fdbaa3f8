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
