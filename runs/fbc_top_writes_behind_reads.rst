Writes behind reads and replies under back-pressure
===================================================

Two faults of the top's handling of read packets and status replies were
mended together in commit 0e5cb37, ahead of one new layout of the top. The
bench figures are from the top-level testbench (``tb/fbc_tb.sv``) with the
engine RTL, as ``signoff run --only bench`` builds it.

A write right behind a read
---------------------------

A reply read the registers as its words left, so the ingress held every
header other than a read while a reply was waiting or being sent. A read
of STATUS followed by a write is ordinary configuration traffic, and with
the two ahead of a frame's last RX sample the write header stood at the RX
port until the 7-word reply had left, and the sample with it. Each entry of
the reply queue now keeps the written registers and STATUS as they stand
when its read packet is taken (``reply_written`` and ``reply_sticky`` in
``rtl/fbc_config.sv``), the reply reads its own entry, and the ingress holds
a header only for a write still on its way, a full reply queue or a full
change queue. A write, a STATUS clear or a packet error behind a read shows
only in later replies.

Letter W of ``+reads`` sends a read of registers 0 to 5 and a STATUS write
of 0, twice, right after a frame's seventh RX sample, and letter E a
malformed packet, a STATUS read, a clear of ``packet_error`` and a second
STATUS read, with every reply checked against the registers as they stood
at its read. Worst RX sample to residual at 15.36 Msps, reference on time,
``out_ready`` high (run ``+case=workload +pace=spec +reads=A..B.EC.W``):

==========================================  =====================  ==========
Blocks                                      before                 after
==========================================  =====================  ==========
W: two reads of six registers, each with    675 cycles             663
a STATUS write behind it                    (5,062.5 ns, fails)
E: malformed packet, reads and a clear      passes (the clear      662
                                            waited for the reply)
A, B, C: the reads of the earlier mend      663                    663
==========================================  =====================  ==========

Part E passes on the RTL before the mend because the clear waited there. A
copy of the RTL with the new ingress but replies still read from the live
registers failed it 33 times (``reply to a bench read: got 300000002,
expected 300000000``). The reply queue's copies add 176 flops and the
egress flag below one, 12,272 clock sinks against top_v8's 12,095.

A reply behind a stalled output
-------------------------------

A status packet took a block boundary only when no block word was ready
and no block was coming. While the output is the bottleneck a block is
ready at every boundary, so a reply waited for as long as blocks kept
coming. The egress now sets ``status_owed`` when a block goes first while
a reply waits, and the waiting replies take the next boundary even if
another block is ready. The flag clears when no reply waits. While
``out_ready`` is high, blocks come a frame apart, and the paced runs keep
their latency (663 cycles).

``+out_every=8 +reply_frame=29`` in the saturated workload run runs the case
again with ``out_ready`` high one cycle in eight and a read packet after
frame 29, and checks that its reply leaves ahead of output block 31 and
that at most one block (two when the read comes at a boundary) starts
between the read and its reply:

===========================================  ==================================  ==================
Check                                        before                              after
===========================================  ==================================  ==================
reply ahead of output block 31               fails: block 31 started at cycle    passes, block 31 at
                                             20185, the reply left 687 cycles    cycle 20241
                                             after its read, once input stopped
blocks between the read and its reply        10                                  1 (reply 111 cycles
                                                                                 after its read)
===========================================  ==================================  ==================

An egress that let two blocks pass a waiting reply still met the block 31
limit in a scratch copy, and the block count failed it.

Function sign-off on the mended RTL
-----------------------------------

``signoff run signoff/fbc_top.toml --only lock,design,bench,coverage,mutants -j 3``
(run top_function_s15, bench of commit 2e0cd38): bench 15 of 15, coverage
99.847% of lines and 99.694% of branches, mutants 25 of 30 with the same
five survivors as before (record "Mutant survivors", section "After the
reply mends"). ``signoff run --only lock,design,bench`` on commit 0e5cb37
with the bench before these tests passed too, at 4,972.5 ns worst in the
runs with reads.

Weak points of the tests: the write behind a read is a STATUS write, since a
write of registers 0 to 3 queues a change and a quiet frame even with the
value a register holds, so a queued write behind a read is not run. The
block 31 limit leaves about four blocks to spare, which is why the block
count stands beside it. Part E leaves ``packet_error`` set, so most later
replies and the closing STATUS read show it.

Layout on the mended RTL (run top_v9)
-------------------------------------

The top was laid out again from synthesis with the settings of top_v8, on
the same engine views (planning views from engine_v2's global route, final
views from its detailed route as it ended), at 10 threads.

============================  ==================  ==================
Stage                         top_v8              top_v9
============================  ==================  ==================
placement, setup              -0.279 ns           -0.122 ns
tree, sinks within 0.25 ns    11,886 of 12,095    9,038 of 12,272
global route, setup           -1.468 ns           -0.890 ns (TNS -166.23)
global route, overflow        3                   0
detailed route, antennas      0, 0                0, 0
eco stage, extracted, start   -1.587 ns           -2.420 ns
finish, setup and hold        +0.004, +0.031 ns   -1.697, +0.028 ns
============================  ==================  ==================

Sign-off with ``--only slack,clocks,electrical -j 4`` on top_v9 (out folder
``build/signoff/top_v9``)::

  PASS  electrical   19 of 19 items passed, 1206 s
  FAIL  slack        41 of 42 items passed, 1207 s
        fail setup/func/slow_1p08V_125C: -1.697 ns (at least 0), u_rx_analysis.poly_acc_re[3][1]$_DFF_P_/Q to u_rx_analysis.poly_acc_re[5][27]$_DFF_P_/D; 180 of 26006 endpoints miss, by 132.8 ns in all
  OPEN  clocks       8 of 10 items passed, 1652 s
        fail slew/func/typ_1p20V_25C: 351.83 ps (at most 150), u_bank2.clear_addr[2]$_DFF_PN0_/CLK; 5 of 12257 pins over

Of the 180 failing endpoints, 154 are the receive filterbank's polyphase
accumulators (``poly_acc_re`` and ``poly_acc_im``), 25 the reference
filterbank's multipliers and one a synthesis register. The worst path
runs from one accumulator through the 8-to-1 select and the adder back
into another. It takes 8.39 ns from the launching clock pin to D against
6.71 ns of room. Its cells lie over 1 mm in x (2,118 to 3,139 um), and the
filterbank's cells spread over 2.06 x 1.12 mm. The launching flop (size 1)
drives 0.155 pF at 0.80 ns of slew. The eco stage's three rounds took the
extracted setup from -2.420 ns to -1.679 ns, and round 3 gained nothing.
The flow's own figures show the gap: -0.890 ns at global route on the
kit's layer RC, +0.889 ns at the antenna stage without extraction, and
-2.420 ns on the eco stage's extraction.

The clock slew miss is one net of the eco stage's clock slew pass. The
tree's last buffer under the clear counters' gate (``buf_16``) drove
registers in two banks, and the pass put one ``buf_8`` at the centroid of
the five registers over the target (``eco_clock_split_363077``). The
registers lie 740 um apart in y, and routed, that buffer drove 0.402 pF at
0.467 ns of slew at the slow corner. The pass's own second look had read
0.188 ns, before the new net was routed.

Flow changes after top_v9
-------------------------

Two changes to the flow followed from top_v9.

* The top's parasitic estimates now follow the engine's calibration
  (record "Engine parasitic estimates against extraction"): the kit's
  capacitances 1.2 times, the technology LEF's resistance per um of
  minimum-width wire, and 20 ohms a cut for Via1 to Via4. On the kit's
  layer RC, top_v9 read -0.890 ns at global route and -2.420 ns on the eco
  stage's extraction, on loaded size-1 cells that placement and global
  route had not seen.
* The eco stage's clock slew pass splits the registers over the target on
  one net into groups that lie within 100 um, cut at the widest gaps along
  the longer side, and gives each group its own ``buf_8`` at its centroid.

Run top_v10 (10 threads) carries both from synthesis. Placement read
-1.107 ns (TNS -17.76 ns) and the tree stage -1.277 ns with 10,851 of 12,272
sinks within 0.25 ns of the target, on the new estimates. The global-route
stage read -3.364 ns before repair, with 1,709 failing endpoints against
top_v9's 1,496. Its setup repair ran about 90 minutes, where top_v9's took
about ten, and reached -0.662 ns (TNS -105.2 ns) on the new estimates,
against top_v9's -0.868 ns on the kit's. The legalization after hold repair
then failed on four of the wire buffers that the repair had put in::

  [INFO DPL-0034] Detailed placement failed on the following 4 instances:
  [INFO DPL-0035]  wire68943
  [INFO DPL-0035]  wire68939
  [INFO DPL-0035]  wire68938
  [INFO DPL-0035]  wire68945
  [ERROR DPL-0036] Detailed placement failed.

The run ended there, so the new estimates are not judged after routing.
Why those four buffers found no site was not looked into.

The eco stage again on top_v9 (run top_v9b)
-------------------------------------------

To judge the clock slew split alone, the eco and finish stages of commit
183c41b were run by hand (``openroad flow/stages/eco.tcl`` and
``flow/stages/finish.tcl``, 5 threads, build folder of their own) on
top_v9's antenna database, which the flow of commit dac0d6f had built. The
stage's estimates for the nets it adds are the calibrated ones of that
commit, and its timing is on its own extraction.

The clock slew pass split 11 nets where top_v9's split 8, in groups within
100 um. The setup rounds read -2.420, -1.572 and -1.697 ns at their starts,
and the finish stage read -1.711 ns (TNS -139.14 ns) and +0.030 ns of hold.
Sign-off with ``--only slack,clocks,electrical -j 12`` on top_v9b (out
folder ``build/signoff/top_v9b`` of its build)::

  PASS  electrical   19 of 19 items passed, 1452 s
  FAIL  slack        41 of 42 items passed, 1454 s
        fail setup/func/slow_1p08V_125C: -1.7114 ns (at least 0), u_rx_analysis.poly_acc_re[3][1]$_DFF_P_/Q to u_rx_analysis.poly_acc_re[5][27]$_DFF_P_/D; 214 of 26006 endpoints miss, by 139.1 ns in all

The clocks check had not ended after 31 minutes and was stopped at the
landing, so the clock slew of the split nets is not judged, and the row
``fbc_top:clocks:slew/*`` keeps top_v9's figure. Setup is no better than
top_v9's, as the eco stage's rounds do not reach the accumulator paths.
