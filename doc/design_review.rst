Design review of feldspar-fbc
=============================

Before design work, the architecture plan and the Specification of
feldspar-fbc were reviewed independently of their writing, from the
requirements and the plan alone, by working concrete cases through them.
Rows R1 to R11 hold the faults of that review, and rows S1 to S7 come from
a second reading of the plan in which nothing was run. Rows S8 to S10 were
found later by test runs and the idle power check, and row S11 by the
setup timing of the top's placement. Rows F1 to F8 come from the first full
pass of both levels through routing and sign-off. Rows V1 to V5 come from
a second independent review, from the requirements and the revised
specification alone, of the engine slot, the latency and the outlines.
Sections named in the fix column are sections of the specification unless
another document is named, and runs named in the last column are runs of
the top-level testbench (``tb/fbc_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The engine reset was an ordinary registered input, and an engine's
       root gate opened only for frames with a slot. No frame runs during
       reset and the 256-cycle memory clear, so no engine flop sees an edge
       in reset. In a four-state run ``bank_req_valid`` stays unknown
       through the clear, and a stale write request can land in a cleared
       memory.
     - high
     - Every root gate is open during the reset and the clear, and the
       synchronized reset drives the asynchronous reset of all engine
       flops through the engine's ``rst_n`` port ("Reset and memory clear",
       "Clocking and scan").
     - Run ``reset`` (reset during an engine write-back), and the
       four-state reset simulation (``make reset-x``), in which no control
       output of either level is unknown after the reset.
   * - R2
     - Count 12 and first 0, then count 9 (or squelch on) at the next
       frame. Engine 3 writes back band 11 of slot 2 in a frame where it
       has no slot, so its gate closes and the update is lost. When the
       gate opens again, the held request meets another engine's write on
       bank 3 and sets ``bank_conflict``.
     - high
     - A change acts through a quiet frame that writes nothing back, and
       an engine keeps ``task_busy`` high while it holds write-back words,
       with its gate open meanwhile ("Scheduler" under Changes, "Bank port
       discipline", "Clocking and scan").
     - Runs ``plan_change`` and ``squelch_freeze`` against the model, with
       the crossbar's no-conflict assertion.
   * - R3
     - At 6 taps an update frame doing the residual (6), both columns
       (12), the solve (at least 4) and the Gram update (4) needs 26
       cycles of the multiply-accumulate unit in a slot of 19. Three such
       bands take 78 cycles of a 69.4-cycle frame.
     - high
     - The two columns are split over the two frames of the pair, only r00
       and r01 slide because r11(n) = r00(n-1), and a divider beside the
       unit forms the gain ("Engine algorithm", "Schedule of the engine").
       The cycle-by-cycle schedule is in the document Engine. Its update
       slot still needs 2·TAPS + 10 unit cycles against T (F5, V1).
     - Run ``workload`` (``rx_msps`` of at least 15.36) and the
       slot-overrun assertion of the engine.
   * - R4
     - With a 930 um spine, the strips beside the 784 um memories were
       73 um wide, about 600 north-south tracks on Metal2 and Metal4. The
       bank buses past the inner north memories needed 434 of them, and
       the south side needed 572 with a stacked delay line, 95% of the
       tracks before clock, scan and power.
     - high
     - The filterbanks and their delay lines move to north and south
       strips along the streams. The die grows to about 2,560 x 1,600 um,
       and the 1,190 um spine gives about 1,690 north-south tracks, kept
       free of cells by soft blockages. The sizes are derived in
       Floorplan of fbc_top, and the outlines are in "Size and outlines".
     - The top's trial global route, with its overflow and congestion map
       recorded under ``runs/``.
   * - R5
     - 998 um of stacked memory and five pin channels of 40 um left 202 um
       of a 1,400 um spine, room for about 7,600 cells, where the crossbar,
       scheduler and three filterbanks need about 13,000.
     - medium
     - With the filterbanks in the strips, the spine stack is 805 um of
       memory, four channels of 60 um and a 150 um centre band, about
       1,230 um of the 1,320 um spine. The trial global route sizes the
       channels, and the die grows at 1.6:1 if they need more (architecture
       plan, "Floorplan").
     - The same trial global route, and the floorplan check
       (``scripts/check_floorplan*``) on channel widths, keep-outs and the
       utilization of each region.
   * - R6
     - Count 3 and first 0, then first 2. Band 2 moves from slot 2 to slot 0
       of the next frame on the same engine and is read before the
       write-back of its last update lands. With count 12 and first moving
       from 0 to 5, band 11 moves from engine 3 to engine 2.
     - medium
     - The frame at which a change is taken is quiet, so no write-back is
       pending when the new plan starts, and every band is fresh in the
       first frame of the new plan ("Scheduler" under Changes, "Bank port
       discipline").
     - Run ``plan_change``, which moves first by 2, 5 and 11 (wrapping
       modulo 16), against the model.
   * - R7
     - With reads on even cycles only, the TAPS + 1 reads of a residual
       ended at slot cycle 13 or 14, so the last residual came at about
       2·T + 21 instead of 2·T + 17. With the streams on independent
       cadences the reference could complete a frame up to 8 cycles after
       RX, and at 7 taps the total reached 665 to 667 cycles against
       666.7.
     - medium
     - Each slot opens with a read window of TAPS + 3 cycles, and
       write-backs take the other cycles ("Banks and memories" under Bank
       port discipline). The reference sample that completes a frame must
       arrive no later than the RX sample that completes it, and a later
       one adds its delay ("Latency").
     - Runs ``workload`` and ``paced`` (``rx_to_residual_ns``), and run
       ``late_ref`` with the reference one sample late.
   * - R8
     - First 2 and count 12, then count 8 for six frames, then 12 again.
       Bands 10 to 13 kept no sliding sums while out of the plan, so on
       their return the slide removed products that were never added. With
       a power burst in the gap, r00 went negative, the regularized
       determinant crossed zero and the divider saturated, and the offset
       did not decay.
     - medium
     - The first processed frame of a band after it joins the plan, after
       squelch and after the memory clear is fresh, and its Gram terms are
       rebuilt from the history. Coefficients start at zero on joining and
       are kept after squelch. Freeze stops only the solve and the first
       column, and the determinant is held at 1 or more ("Scheduler" under
       Fresh slots, "Engine algorithm").
     - Run ``burst`` (bands dropped and restored with a burst in the gap)
       against the model.
   * - R9
     - Count 6 for 20 frames, then 12. Engines 2 and 3 counted frames
       themselves, so with their clocks stopped they resumed 20 frames
       behind and read history 10.4 us old from then on.
     - medium
     - The slot task carries the history index of the frame ("Scheduler"
       under Slot task).
     - Run ``narrow`` (a long narrow plan before the return to 12 bands)
       against the model.
   * - R10
     - The Yosys clock-gate mapping picks sg13g2_lgcp_1, which has no test
       enable, or ties the SCE pin of sg13g2_slgcp_1 low. In shift mode a
       gate whose enable comes from shifting flops closes, and the flops
       behind it miss shift edges.
     - medium
     - Inferred gates are mapped only to sg13g2_slgcp_1, with the test
       enable on ``scan_en`` (F2, "Clocking and scan").
     - The floorplan check fails on any sg13g2_lgcp_1 or tied SCE pin, and
       the scan shift simulation (``make scan-shift``) shifts a pattern
       through every chain of both levels with ``test_mode`` high.
   * - R11
     - History writes of 32 words through four ports take at least 8 cycles
       if they follow the FFT, slot 0 can start on either cycle parity, and
       the margin stated for 7 taps did not follow from the budget.
     - low
     - The FFT bins are streamed into the history memories as they are
       produced, and the budget counts the parity cycle. The totals became
       653 cycles (4.90 us) at 6 taps and 658 (4.93 us) at 7, since raised
       by S1. "Latency" gives the 547 cycles of filterbank delay, the 119
       cycles left for processing and the stages as built (V3).
     - Runs ``workload`` and ``paced`` (``rx_to_residual_ns``), and the
       bank-latency test for all 16 pairs (``tests/bank_latency``).
   * - S1
     - The residual of the frame after an update was formed with only the
       first column applied. With r00 = r11 = 1, r01 = 0.9, a lag-2
       correlation of 0.7, mu = 1, e(n) = 0.1 and e(n-1) = 0, the solve
       gives eps0 = 0.526 and eps1 = -0.474. The next frame's output error
       is then -0.33, and its eps1 is 3.7 times larger, so adaptation
       diverges.
     - high
     - The next frame applies the second column before its residual
       ("Engine algorithm" under Second column). The last residual of a
       frame moves to 2·T + 2·TAPS + 9, and the budget grows by TAPS
       cycles to 659 cycles (4.94 us) at 6 taps and 665 (4.99 us) at 7,
       against 666.7.
     - Run ``workload`` against the model, and run ``paced``
       (``rx_to_residual_ns``).
   * - S2
     - Freeze or squelch taken between the two frames of a pair keeps half
       an update. In the case of S1 the error goes from 0.1 to -0.426 and
       stays there.
     - medium
     - Register changes are taken only at phase-0 frames, so an update pair
       is either complete or not started ("Scheduler" under Changes).
     - Run ``squelch_freeze``, with changes written in both phases, against
       the model.
   * - S3
     - The drain wait at a plan change delays the first frame of the new
       plan. A wait of a whole slot gives 653 + 19 = 672 cycles at 6 taps
       (678 after S1) against 666.7. At 15.36 Msps a frame leaves 12.4 idle
       cycles after its three slots, and the wait lasts only until the
       write-backs of the last slot (TAPS + 2 words and the pipeline) have
       retired.
     - medium
     - The drain wait is gone. The frame at which a change is taken is a
       quiet frame that writes nothing back, so the new plan starts on time
       ("Scheduler" under Frame start and Changes). The latency is that of
       every other frame.
     - Run ``plan_change`` at 15.36 Msps, which reports the worst latency.
       It passes, and the worst latency over all runs is 4,965 ns
       (record "Testbench, throughput, latency and size of the trial
       netlist").
   * - S4
     - After squelch the filters ran on samples from before it and damaged
       the kept coefficients, and the synthesis could emit stale samples
       after the release.
     - medium
     - Squelch holds the filterbanks, their delay lines, the history and the
       engines. From the release at frame G the output stays zero for 24
       frames while the delay lines, history and synthesis memory refill
       and the engines run frozen. Frame G+24 is fresh for all active
       bands, with the Gram terms rebuilt and the coefficients kept
       ("Scheduler" under Squelch).
     - Run ``squelch_freeze`` against the model.
   * - S5
     - A stalled output did not hold back the engines, so residuals were
       lost.
     - high
     - A frame starts only when the synthesis and egress have room for its
       block, and the stall backs up to ``rx_ready`` and ``ref_ready``
       ("Scheduler" under Frame start and Flow control).
     - Run ``backpressure`` against the model.
   * - S6
     - At 6 taps (T = 19) the first read data reach the engine at slot
       cycle 6. The determinant needs this frame's r00(n) and r01(n), the
       divider takes 16 cycles after it, and eps0 and the column follow.
       Even with no register stage, g is ready at cycle 25 at the earliest.
       With the registered multipliers and split adders that 7.5 ns needs,
       the last coefficient is ready at about cycle 42, while the write
       cycles of the following slot end at cycle 37. Write-backs of update
       frames therefore spill, and engines whose bands differ in kind (update
       or fresh) fall out of step. For example, PLAN goes from first 2, count 10 to first
       0, count 12. Band 9 (engine 3, slot 0, update) spills into the write
       cycles of slot 2, where band 1 (engine 0, slot 1, fresh because it joins) is written.
       Both are in bank 1, so ``bank_conflict`` is set and a write is
       dropped.
     - high
     - Each write-back word is written at a fixed cycle of the second slot
       started after its own, counted by ``task_start`` pulses, the same for
       all engines and every kind of frame, so the writers stay one to one.
       The engine holds up to two slots of words ("Bank port discipline").
       The cycle-by-cycle schedule is in the document Engine.
     - The engine's read-window assertion and the crossbar's no-conflict
       assertion in run ``plan_change``, with a change that adds bands next
       to kept ones.
   * - S7
     - After reset, PLAN is written in one packet and CONTROL in a second
       one right behind it. The second header is held at the RX port until
       the first packet has been taken, at the first phase-0 frame whose
       first RX sample is accepted after it. That sample waits behind the
       held header, so the RX port stalls for good. Any second write packet
       (STATUS included) that comes before that sample does the same.
     - high
     - Each packet is taken at its own frame F. The configuration unit
       keeps two pending entries and merges packets of one F, so a packet
       waits at the RX port only when a third F arrives, and then the
       samples of the oldest entry's frame have all been accepted, so the
       wait ends ("Scheduler" under Changes).
     - Run ``packets``, with two write packets back to back after reset and
       in traffic.
   * - S8
     - Squelch is on, and the packet that clears it also adds bands that
       were not active before. Those bands run the 24 refill frames with the
       coefficients they kept from an earlier plan, and the synthesis memory
       passes the residuals of these stale coefficients into the first
       output blocks after the refill.
     - medium
     - A squelched frame announces a fresh frame, so the first refill frame
       G is fresh, and a band that was not active in the last processed
       frame before the squelch has the zero flag there. Fresh refill frames
       also load the reference of the zero flag, so frame G+24 is fresh with
       the coefficients kept ("Fresh slots", "Squelch", and Top of
       feldspar-fbc, "Fresh and zero flags").
     - Own CI step ``refill_plan`` (case ``refill_plan`` at the
       specification's pace), in which bands 6 to 11 join the plan with the
       packet that clears the squelch.
   * - S9
     - Squelch is on. Each analysis filterbank still reads its delay line,
       multiplies and transforms every frame and then discards it, so both
       root gates stay open in every cycle and the idle power is 31% of full
       load (estimate on synthesized netlists, typical corner).
     - medium
     - A frame that squelch will discard waits unprepared until its command
       releases it, with ``busy`` low. Free-running history and feed
       registers load only with their writes (Top of feldspar-fbc, "Clock
       gating during squelch").
     - The idle power check (``make idle-power``), and the two assertions
       in the analysis filterbank.
   * - S10
     - The fix of S9, at saturated input: a frame is commanded while it is
       still being prepared, and two cycles later the squelch level already
       belongs to the frame behind it. With that frame squelched, the front
       frame waits for a command that has already been taken, and the
       analysis hangs.
     - high
     - A frame commanded during preparation follows its own command's
       discard flag, not the squelch level.
     - Own CI step ``squelch_saturated`` (run ``squelch_freeze`` at the
       saturated pace) and the filterbank unit cases
       ``analysis_backpressure`` and ``analysis_squelch``.
   * - S11
     - In the placed top (slow corner, 7.5 ns clock, ideal clocks), an
       engine's ``res_valid`` went through the four-engine arbitration of
       the synthesis feed to the E write register in one cycle. The
       engine's output arc alone is about 1.5 ns, and with a wire across
       the die the path missed setup by 1.14 ns at ``e_data``, 1.05 ns at
       ``e_band`` and 0.46 ns at the feed's queue count.
     - medium
     - The feed registers each engine's residual ports before its queues
       and grants the engines in turn from a one-hot turn register. A
       residual reaches the E buffer two cycles after ``res_valid``, one
       cycle later than before, so a block whose last residual is late
       starts one cycle later.
     - Every run of the top testbench against the model, with the feed's
       queue overrun assertion. In the sign-off bench the worst paced
       latency goes from 662 to 663 cycles (4,972.5 ns, limit 5,000 ns)
       and that of run ``late_ref`` from 665 to 666 cycles (4,995.0 ns).
   * - F1
     - The engine's start was eased from the specification's 58% to 48%
       after one run on an RTL that missed setup by 8.9 ns (record "Engine
       first route attempt: global route congested"). No pending row listed
       it, and the floorplan check held the engine to the project's own
       48%, so it passed a start that the specification does not allow.
     - high
     - The engine starts at 58%, and the floorplan check fails a start more
       than one point from it. The engine also routes signals on Metal1,
       and its pins spread along the east edge ("Size and outlines",
       Constraints and engine floorplan, "Engine floorplan").
     - The floorplan check at 58%, and the engine's floorplan runs at 58%
       (record "Engine at 58%").
   * - F2
     - With the SCE pins of the inferred gates on ``test_mode``, every such
       gate passes every edge in capture (``test_mode`` 1, ``scan_en`` 0),
       and a register whose enable it absorbed loads on every cycle where
       the RTL holds it. In run ``back_to_back`` at the saturated pace in
       test mode, the synthesized and the routed netlists of the top raise
       ``rx_ready`` 293 cycles after the reset, against 257 in the RTL.
     - high
     - The SCE pin of every inferred gate takes ``scan_en``. In capture a
       gate then follows its enable as the RTL does, and in shift it passes
       every edge. The root gates keep their test enable on ``test_mode``
       ("Clocking and scan").
     - Gate-level run ``back_to_back`` at the saturated pace with
       ``test_mode``, on the synthesized and on the final netlist of the
       top.
   * - F3
     - The top's clock reached its registers at about 5.4 ns, through up to
       23 ``buf_16`` stages that matched the engines' own trees, and gated
       branches inside one filterbank arrived up to 1.4 ns apart. With 5%
       derates on launch and capture, the unshared insertion cost setup,
       and the worst setup paths of the third routed top start on those
       branches (record "Top clock gates moved to their registers (not
       adopted)").
     - high
     - The insertion budgets are at most 0.7 ns from the ``clk`` pin to an
       engine's root gate beside its ``clk`` pin, at most 2.4 ns in the engine, and
       the top's registers within 0.25 ns of the engine registers' mean
       arrival. The top's tree takes the engine's insertion from its
       routed, extracted view, and a fine-grained gate sits at the centroid
       of its registers ("Clocking and scan", Floorplan of fbc_top,
       "Clock").
     - The clock arrival table by unit (``make clock-skew``) and the top's
       whole sign-off run.
   * - F4
     - The top's die was 17.7 mm2, with engines of 1,343 um. Its cells
       covered about a fifth of the area outside the engines, and the
       strips held less than a quarter of their area.
     - medium
     - The die follows the engine stack at 1.6:1, with strips of 360 and
       180 um that may be lower where their own cells allow: about 3,120 x
       4,990 um with engines of 1,245 um, at most 15.7 mm2 ("Size and
       outlines", Floorplan of fbc_top, "Sizes").
     - The die-area goal of the top's sign-off.
   * - F5
     - The engine's update slot takes 2·TAPS + 10 unit cycles against the
       T = 2·TAPS + 7 of the specification. With three update slots in a
       frame, the last residual comes 68 cycles after slot 0 against 62.
     - medium
     - The specification gives the count per slot and the latency as
       built. The slot of T cycles stays a listed miss ("Schedule of the
       engine", "Latency").
     - CI step ``engine_unit`` (listed), and the count in "Schedule of the
       engine".
   * - F6
     - The engine's mutants ran only in whole sign-off runs, so a landing
       that let an engine mutant survive still passed CI.
     - medium
     - CI runs the engine's mutants with its testbench.
     - CI step ``signoff_engine_function``.
   * - F7
     - The engine's functional constraints left ``scan_en`` and
       ``test_mode`` free, while the top's held them at 0, so the two
       levels timed different modes at their boundary.
     - low
     - Both levels hold ``scan_en`` and ``test_mode`` at 0 in ``func`` and
       at 1 in ``shift`` (Constraints and engine floorplan, "Test modes").
     - Flat timing in both modes (``make flat-timing``), with the
       functional modes of the two levels agreeing.
   * - F8
     - The top's eco stage ran its port-skew step with the engine's limit
       of 0.25 ns instead of the top's 0.5 ns, so it could edit clock
       gates whose skew the top allows.
     - low
     - The top's eco stage takes the top's limit of 0.5 ns.
     - The log of the top's eco stage.
   * - V1
     - Per pair of frames a band needs 2·TAPS residual products, 2·TAPS
       update products, 8 for the sliding r00 and r01 and 8 for the solve,
       4·TAPS + 16 against 2·T = 4·TAPS + 14, at any tap count.
     - high
     - None within one multiply-accumulate unit. The slot of T cycles
       stays a listed miss, and the specification gives the count
       ("Schedule of the engine").
     - The count in "Schedule of the engine", and CI step ``engine_unit``
       (listed).
   * - V2
     - A count over a pair of frames is the wrong test. An update slot of
       22 cycles and a plain slot of 16 sum to 2·T, yet when every band
       updates in one frame the frame takes 66 cycles. With the parities
       staggered, an engine on 16-cycle slots writes back into a bank in
       cycles 25 to 31 while an engine on 22-cycle slots reads it in
       cycles 22 to 30.
     - high
     - Every slot must fit T on the one grid of the bank map, and the
       count is given per slot ("Schedule of the engine").
     - The count per slot in "Schedule of the engine", CI step
       ``engine_unit`` (listed), and the crossbar's no-conflict assertion
       in every run.
   * - V3
     - The latency budget put the last residual of a frame 53 cycles after
       slot 0 (59 after S1), but the engine as built delivers it at 68, and
       at 7 taps the total would pass 666.7 cycles.
     - medium
     - The latency table is rebuilt from the schedule as built, 663 cycles
       (4.97 us) at TAPS = 6, and ``TAPS`` stays at 6 ("Latency").
     - The rebuilt table in "Latency", and ``rx_to_residual_ns`` in every
       paced run.
   * - V4
     - Count 12, and ``first`` moves from 0 to 1 right after an update
       frame. eps1 lives only in the slot context, so every moved band
       would get a neighbour's x(n-1) column.
     - medium
     - Already handled. A change is taken only at a quiet phase-0 frame,
       and every band is fresh after it ("Scheduler" under Changes).
     - Runs ``plan_change`` and ``squelch_freeze`` against the model.
   * - V5
     - After squelch the delay lines and the history hold old samples, and
       updates resuming one or two frames after the release would pull the
       kept coefficients towards mixed data.
     - medium
     - Already handled. The release refills for 24 frames with the output
       muted, and the bands then start fresh ("Scheduler" under Squelch).
     - Run ``squelch_freeze`` against the model.
