Refill zero flag and status replies
==================================

Two faults of the top's RTL were mended together, ahead of one new layout
of the top: a band added while squelched ran the refill on stale
coefficients, and status replies and read packets pushed RX sample to
residual past 5.0 us. The figures below are the top-level testbench's
(``tb/fbc_tb.sv`` through ``tests/top/run_case.sh``) and those of a
throwaway copy of it that placed the reads (not committed).

Zero flag in the refill
-----------------------

A squelched frame cleared the scheduler's ``fresh_next``, so a band that the
packet clearing the squelch added ran the 24 refill frames frozen with the
coefficients it kept from an earlier plan, and got the zero flag only at
G+24. The synthesis memory then still held its refill residuals, and blocks
G+24 to G+30 carried them. A squelched frame now announces a fresh frame, so
G is fresh with the zero flag against ``member``, and a fresh refill frame
loads ``member`` (``rtl/fbc_scheduler.sv``). The model follows the same rule.

========================================  ==============================  ======================
Case (``+pace=spec``)                     RTL before                      RTL after
========================================  ==============================  ======================
``squelch_add`` (G = 179)                 fails at residual sample 1624   pass
                                          (block 203 = G+24), 54 errors
``refill_plan`` (regenerated)             fails at sample 568 (block 71)  pass
``refill_squelch`` (second squelch)       fails at sample 664 (block 83)  pass
``refill_quiet`` (change at refill        pass                            pass
frame 90, G = 87)
========================================  ==============================  ======================

In ``squelch_add`` the old model's output differs from the new one in
blocks 203 to 209, 12.3 dB above the output. Of the earlier cases only
``refill_plan/out.hex`` changed. The four cases run in one bench run after
``squelch_freeze`` (``+then=``), which passed on the merged RTL.

Status replies and read packets
-------------------------------

A waiting status reply took every block boundary, and a reply that started a
cycle before a block's first word held the block for its whole length. The
ingress held every header while a reply was pending, so reads just ahead of
the RX sample that completes a frame held that sample. The egress now gives
a ready block word the boundary and starts no reply between a synthesis
start and that block's first word (13 cycles). The configuration unit
queues four reads, and only writes and malformed packets wait until every
reply has left, since a reply reads the registers as its words leave. The
change adds 17 flops (generic synthesis of each unit alone).

Worst RX sample to residual at 15.36 Msps with the reference on time and
``out_ready`` high, in cycles of 7.5 ns:

============================================  ==========  ==========
Reads in the stream                           before      after
============================================  ==========  ==========
A: one read of 1 to 6 registers a frame,      665 to 670  663
4 to 28 cycles before a block is due
B: 3 reads of one register where the          669         666
completing sample is due
B: 2, 3 and 4 reads of six there              670, 697,   665, 666,
                                              706         664
============================================  ==========  ==========

The bench run ``+case=workload +pace=spec +reads=A..B..C..`` read 684
cycles (5,130.0 ns) on the RTL before and 663 cycles (4,972.5 ns) in every
placement after. A write or malformed packet within about 60 cycles after a
read can still hold the completing sample (704 cycles at 10 cycles after
four reads of six, 663 from 50 cycles on), and the integration guide states
that condition with the others of the latency limit. With four reads of six
registers every frame at the saturated input rate the output cannot carry
the reply words (797 cycles), which the conditions also leave out.

Sign-off with ``--only lock,design,bench,coverage,mutants`` on the merged
RTL: bench 15 of 15, coverage 9 of 9, and mutants 24 of 30 against 85%, 4
proved equivalent (out folder ``build/signoff/top_function_s14``, 1 thread,
56 min). The draw changed with the RTL. A reply-time check in the bench (a
reply leaves within 60 cycles of its read at 15.36 Msps) then caught
survivor 19, the egress hold that starts at a requested rather than an
accepted synthesis start, for 25 of 30 (record "Mutant survivors", section
"Survivors after the queue of four reads"). The figure is listed.
