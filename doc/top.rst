Top of feldspar-fbc
===================

``fbc_top`` joins the two analysis filterbanks, the synthesis filterbank,
the four engines and the four banks through a small set of control units.
Samples enter through the ingress units, the scheduler turns each frame of
eight samples into three slots of engine work, and the egress sends the
synthesis blocks and the status replies out on one stream. All units of
the top run on ``clk``, and the engines and filterbanks run on gated copies
of it.

Units
-----

=====================  ======================  ==========================================================
Instance               Module                  Function
=====================  ======================  ==========================================================
``u_reset_sync``       ``fbc_reset_sync``      two-stage release of ``rst_n``
``u_rx_ingress``       ``fbc_rx_ingress``      RX input register, packet parser, RX sample count
``u_ref_ingress``      ``fbc_ref_ingress``     reference input register
``u_config``           ``fbc_config``          registers, change queue, sticky status, status replies
``u_rx_analysis``      ``fbc_analysis``        RX filterbank (d)
``u_ref_analysis``     ``fbc_analysis``        reference filterbank (x)
``u_scheduler``        ``fbc_scheduler``       memory clear, frame commands, slot timing, tasks, clock gate enables
``u_crossbar``         ``fbc_crossbar``        request and return registers, routing by tag, conflict check
``u_bank0`` to 3       ``fbc_bank``            coefficient and history memories with their registers
``u_synthesis``        ``fbc_synthesis``       synthesis filterbank
``u_egress``           ``fbc_egress``          output register, status packets between blocks
``u_engine0`` to 3     ``fbc_engine``          hardened engine partition
``u_gate_*``           ``fbc_clock_gate``      root clock gates of the engines and filterbanks
=====================  ======================  ==========================================================

The scheduler contains two further modules. ``fbc_history_writer`` takes
the bins of both analyses, writes them to port A of the banks and keeps a
copy of the RX bins (d). ``fbc_synthesis_feed`` writes the E buffer of the
synthesis and starts it once for each frame.

Frame schedule
--------------

The scheduler commands frame f as soon as both analyses report
``frame_full``. It takes the configuration for the frame in the same cycle
and gives the discard flag with the command. The command is combinational,
and the scheduler waits two cycles before it looks at ``frame_full`` again.

The bins of the frame go to port A of bank (band mod 4), at address
8·index + 2·(band >> 2) + stream. Both analyses send the four bands of one
bank in a row, and usually at the same time, so the reference bins pass a
FIFO of four words and fall one bank group behind the RX bins. An RX bin
waits when the copy of d for that band still holds the previous frame.

The engines read the history four cycles after slot 0 at the earliest, so
slot 0 starts in the cycle after the last RX write is decided. Once the RX
bins are all written, the reference bins drain one a cycle, and slot 0 may
then start with the last two of them still in the FIFO. They reach the
memory two cycles before the first read. The table gives the cycles from
the cycle in which the RX port accepts the last sample of the frame,
measured with the present analysis RTL and with the reference frame
complete before the RX frame.

=====================================================  =========
Event                                                  Cycle
=====================================================  =========
last RX sample accepted at the port                    0
sample offered to the RX analysis                      1
``frame_full`` and the frame command                   2
first RX bin                                           12
last RX bin taken by the history writer                27
slot 0 (``task_start`` on the engine ports)            29
=====================================================  =========

When the reference frame completes in the same cycle as the RX frame, the
reference bins end 4 cycles after the RX bins, and slot 0 comes 3 cycles
later (cycle 32).

Slots follow every T = 2·TAPS + 7 cycles. At each slot start the scheduler
pulses ``task_start`` to all four engines and ``task_valid`` to each
engine with a band in the slot. The history index, phase, step size,
regularization, freeze and quiet flags stay the same for the whole frame.

The feed registers each engine's residual ports first, so a residual goes
into the E buffer two cycles after ``res_valid``. When several engines
deliver in the same cycle, the engines take turns from a one-hot turn
register, and the others wait in a queue of three entries per engine. Inactive bands take d
from the copy, in the cycles that no residual uses. The synthesis start is
raised together with the last E write, which the synthesis counts towards
the block it starts, with mode 0 for a normal frame, 1 in the refill after
squelch and 2 in a squelched frame.

The synthesis reads its E buffer for 18 cycles after a normal or mute
start and holds ``e_free`` low meanwhile. The feed picks a word only while
``e_free`` is high, and the write follows in the next cycle. A start never
shares a cycle with a pick, so the write always lands while ``e_free`` is
still high. Residuals that arrive in the locked cycles wait in their
queues.

Frame start
-----------

Frame f starts its slots when all of the following hold:

* the bins of both streams are written to port A (not needed in a
  squelched frame),
* the three slots of frame f-1 are over, or end in this cycle,
* the synthesis feed has room.

The feed holds one frame whose E words it writes and one frame behind it.
A frame is handed over whenever no frame waits behind the current one.
Each engine queue holds three residuals, a whole frame of that engine, so
the frame behind can run all of its slots while the current frame waits for
its synthesis start. A per-engine count of the residuals still owed to the
current frame keeps a queued residual of the next frame from being taken
early. The engines take turns when several queues hold words, so a backlog
drains evenly and no queue overruns when the next frame's first residuals
arrive. Slots of consecutive frames therefore follow each other every 3·T
cycles while the history of the next frame is written in time. With the
input offered back to back and three or more active bands, an RX bin can
wait for the copy of d of its band ("Frame schedule"), and slot 0 then
starts up to 13 cycles after the slots of the frame before. At 15.36 Msps
the wait adds nothing to the latency. When the output stalls, the
synthesis keeps its start, and a third frame waits until the current one
has started.

Changes and packets
-------------------

The RX ingress counts the RX samples it passes on. A write packet ending
after N samples is taken at frame F = 2·ceil(N / 16), the first even frame
whose first sample is still to come. The configuration unit keeps the
written values for reads and a queue of two entries, each with the full
register set and its frame F. A packet with the F of the newest entry is
merged into it. When the scheduler commands frame F, F runs as a quiet
frame with the old values, and the entry becomes the set in use from F+1.

A read packet (a well-formed header with ``rx_last``) goes into the reply
queue of the configuration unit, which holds four reads, the one being
sent among them, and sends the replies in order. Each queue entry keeps
the registers, STATUS included, as they stand when its read packet is
taken, so a reply returns the values written before its read packet, and
a write, a STATUS clear or a packet error behind it shows only in later
replies.

The ingress holds a header word while any of the following is true:

* the previous packet is a write that has not reached the configuration
  unit yet,
* the packet is a read and four replies are waiting,
* the packet writes registers 0 to 3, both entries are full and the
  newest one has another F.

A header that waits fills the input register and its skid entry, and then
``rx_ready`` falls. A STATUS write acts when its packet ends and does not
use the queue. A malformed or truncated packet sets ``packet_error`` when
it ends and changes nothing else.

Fresh and zero flags
--------------------

Every active band is fresh in frame 0, in the frame after a processed
quiet frame, in the first refill frame G, which follows a squelched frame,
and in the first frame after the refill (G+24). In a fresh frame a band
has the zero flag when it is not in the reference set (``member``). The
scheduler loads ``member`` with the active bands of every processed frame
that is fresh or outside the refill, and a refill frame that is not fresh
leaves it alone. ``member`` is empty after the reset, so every band has
the zero flag in frame 0.

The plan changes only from a fresh frame on, so at every fresh frame
``member`` holds the bands of the last processed frame. A band that was
not active in the last processed frame before the squelch has the zero
flag in the first refill frame in which it runs. Frame G+24 is fresh for
every active band, with the coefficients kept, unless a change taken at
G+23 adds the band.

Input bound
-----------

Each ingress unit counts the samples it accepts at its port and takes a
sample of frame f only once the scheduler has commanded frame f-1 (the
frame number of the scheduler is at least f). The port therefore holds at
most one frame beyond the last command, and ``rx_ready`` or ``ref_ready``
falls on the first sample of the frame after it. Configuration words wait
with the samples, because ``rx_ready`` cannot depend on ``rx_tag``. The
wait always ends, since all samples of the frame before have been accepted
and that frame will be commanded.

At 15.36 Msps a frame is commanded two cycles after its last sample, well
before the next sample arrives, so the rule never lowers the ready signals
at the specified rate. When the input is offered back to back, the rule
limits how long a sample waits before the engines take its frame. Without
it the analysis buffers and the ingress registers let the input run up to
three frames ahead of the slots.

The figures below come from the testbench runs of ``tests/top/run_bench.sh``
on the RTL of commit 953a22f, with an engine stand-in that delivers every residual at the latest time
the engine allows (2·TAPS + 12 cycles after its ``task_start``), so a frame's
last residual comes 2·T + 2·TAPS + 12 cycles after its slot 0.

=======================================  ==============  ==============
Run                                      Rate (Msps)     Worst latency
=======================================  ==============  ==============
workload, input back to back             18.71           602 cycles (4515 ns)
workload, 15.36 Msps                     15.36           659 cycles (4943 ns)
packets, 15.36 Msps                      15.36           661 cycles (4958 ns)
late_ref, 15.36 Msps                     15.36           665 cycles (4988 ns)
=======================================  ==============  ==============

The table was measured before the feed registered the residual ports,
which added one cycle to every figure, and it has not been run again.
With the engine RTL in place of the stand-in, the sign-off bench now gives
18.71 Msps and 612 cycles for the back-to-back run, and at most 663 cycles
(4,972.5 ns) for the paced runs, 666 (4,995.0 ns) with the late reference.
Those residuals come up to 66 cycles after slot 0, a few cycles later than
the bound above, which the paced figures show.

The saturated rate of the workload is the slot rate, 8 samples per 3·T
cycles. Without the input bound, and with the feed waiting for
``start_ready``, the same back-to-back run gave 17.20 Msps and 718 cycles.

The slot rate, 18.7 Msps, holds in every plan of one or two bands and in
every plan with first = 0 while nothing changes. In the other plans slot 0
can wait for its history ("Frame start"). Over 120 frames of each of the
192 plans, with the input back to back and a STEP write every four frames,
the slowest plan (first 2, count 12) takes 60.25 cycles a frame, so the
saturated rate is at least 17.7 Msps for every plan (RTL of commit
262c7d1).

Flow control
------------

An output stall travels back to the input ports in this order:

1. The egress fills its output register and skid entry, and the
   synthesis keeps its block.
2. The synthesis lowers ``start_ready``, and the feed keeps the frame.
3. The next frame cannot start its slots, so the scheduler issues no
   further command.
4. Both ingress units reach the input bound, or the analyses fill up,
   and ``rx_ready`` and ``ref_ready`` fall.

No stage drops a word, so no sample is lost.

Output stream
-------------

The egress counts the samples of each block. A status packet can start
only when the count is at a block boundary, and then it runs to its last
word before the next block continues. At a boundary a ready block word
goes first, and a status packet also waits from each synthesis start
until the first word of that block. That word comes 13 cycles after a
normal start, and a reply has at most seven words, so while ``out_ready``
is high a reply never delays a block. A muted block is ready one cycle
after its start, but that is 12 cycles before a computed block would be,
so a reply in front of it costs no latency.

When a block goes first at a boundary while a reply waits, the waiting
replies take the next boundary, even if another block is ready. A reply
therefore waits at most for the rest of the block in progress, one more
block and the replies ahead of it, whatever ``out_ready`` does. While
``out_ready`` is high the eight words of a block leave within 30 cycles of
its start, and at 15.36 Msps, with at most four read packets in any 60
cycles, every reply has left within 60 cycles of its read packet. While
the output stalls, the reply to a read packet that follows the last RX
sample of frame f leaves ahead of output block f + 2, when no earlier
reply waits. Status words have
``out_tag`` high on every word and ``out_last`` on the last. The output
port is driven from a register, and ``out_ready`` goes only into the
register enables.

Reset and clear
---------------

The synchronized reset sets the clear flag of the scheduler, which stays
high for CLEAR_CYCLES = 256 cycles after the release. Each unit with a
memory writes zeros into all of its words with its own counter while the
flag is high. The ingress units keep ``rx_ready`` and ``ref_ready`` low
during the reset and the clear, and the egress takes nothing, so
``out_valid`` stays low.

Root clock gates
----------------

=====================  ============================================================================
Gate                   Open while
=====================  ============================================================================
engine e               reset or clear, the engine has a band in the current frame, ``task_busy``,
                       a residual is still owed by the engine, and one cycle after its ``res_valid``
RX analysis            reset or clear, ``busy``, a sample is offered, a frame command
reference analysis     reset or clear, ``busy``, a sample is offered, a frame command
synthesis              reset or clear, ``busy``, an E write, a start
=====================  ============================================================================

The last residual of a frame can come after the frame's slots, so an
engine keeps its clock until it has delivered the residual of every task
it received. The engine drops ``res_valid`` on the next edge, and its gate
stays open for that edge too.

Clock gating during squelch
---------------------------

While squelch is on, no engine has a band, so the four engine gates stay
closed. Frames are still counted and commanded, but a squelched frame
leaves the delay lines and the history unchanged, so the analysis
filterbanks do not prepare it. The configuration's squelch level
(``frame_squelch``) applies to the next frame to be commanded from two
cycles after each command. A filterbank releases a frame one cycle after
its command at the earliest, so the level already belongs to the new
front frame before any of that frame's work can be issued, and a
prepared frame is never discarded. A filterbank that sees the level
leaves the front frame in the prepare state. It reads no delay-line word,
starts no multiply and releases the frame in the cycle after its command.
``busy`` is low while the frame waits, so the root gate opens only for an
offered sample, the command and the release. If you change when the
configuration takes a change, keep the squelch level steady from two
cycles after a command until the next command.

The synthesis filterbank writes eight zeros for each squelched frame, and
its gate is open only while they leave.

Registers that are read only together with a valid flag load only with
that flag, so synthesis gives them their own fine-grained gates:

==============================  ========================  ===============================
Register                        Unit                      Loaded with
==============================  ========================  ===============================
``memory_wdata``                ``fbc_analysis``          a delay-line write or the clear
``hist_addr``, ``hist_data``    ``fbc_history_writer``    the port A write of its bank
``e_band``, ``e_data``          ``fbc_synthesis_feed``    an E write
==============================  ========================  ===============================

The crossbar, the input registers of the banks, the capture registers of
the memories and the configuration registers have no gate of their own
and keep their clock during squelch. Freeze alone gates nothing, because
the engines still slide their Gram terms and compute residuals.

``scripts/idle_power.py`` compares the standard-cell power of the squelch
and freeze window of ``tests/power/fbc_power_tb.sv`` with full load (record
"Own checks: first runs"). It was run on netlists synthesized with
``flow/stages/synth.tcl``, with the
same engine netlist, at the typical corner without parasitics or clock
tree, so the figures are estimates. The first row is the RTL in which
the filterbanks prepared every frame and discarded a squelched one at the
end.

====================================  ===========  ===========  ==========
Filterbanks during squelch            Idle (mW)    Full (mW)    Ratio
====================================  ===========  ===========  ==========
prepare and discard every frame       268.225      865.228      31.00%
wait for the command (current RTL)    42.482       835.706      5.08%
====================================  ===========  ===========  ==========

The limit is 15%. Waiting changes no port. In all twelve runs of the top
testbench, ``rx_ready``, ``ref_ready`` and the output stream are the same
in every cycle with and without it.

Crossbar
--------

The request register of the crossbar holds the request of each engine as
it came, together with the grants of each bank, which are decoded from
the engines' bank fields before the register. The bank ports are an
AND-OR of the engine entries under the registered grants, so the
bank input register sees a short path. Each field group (control and
coefficient address, history address, low and high half of the write
data) has its own copy of the grants, and the return register has one
copy of its bank selects for each 32-bit third of the response. No select
flop then drives more than about 32 multiplexer inputs. The copies carry
the ``keep`` attribute, because synthesis would otherwise merge them.
The path still has BANK_LATENCY = 6 cycles for every engine and bank, as
``tests/bank_latency/run_bank_latency.py`` shows.

The scheduler prepares the task fields of the next slot a cycle ahead, from
the running frame or from the commanded frame after the last slot. The
slot start then only loads the prepared fields, and the long path from the
history writer's completion through the frame start no longer runs
through the band decode.

Timing
------

Each top unit of the RTL of commit 953a22f, synthesized alone with Yosys
(clock gates inferred as in the flow, slow corner at 1.08 V and 125 C, no
buffering, ideal clock, 2.0 ns input and output delays, 225 ps
uncertainty), meets 7.5 ns in OpenSTA. These figures have no wires and are
estimates.

=====================  ============  ==================  ====================
Unit                   Cells         Worst slack (ns)    Flop to flop (ns)
=====================  ============  ==================  ====================
``fbc_crossbar``       3,750         4.24                6.06
``fbc_scheduler``      5,203         0.41                0.75
``fbc_config``         543           1.76                1.76
``fbc_rx_ingress``     517           2.65                3.92
``fbc_ref_ingress``    222           2.67                5.30
``fbc_bank``           1,034         1.82                1.82
``fbc_egress``         195           2.15                4.35
=====================  ============  ==================  ====================

The slack columns give the worst setup slack over all paths and over the
paths between flops of the unit. Before the changes above, the crossbar
and the scheduler missed by 3.95 ns and 3.81 ns on nets of fanout 75 to 90.
The units were not timed in the placed top for this table. The placed
top's timing is in the run records.

Tests
-----

You run the checks of the top from the repository root:

==================================  =========================================================
Script                              Content
==================================  =========================================================
``tests/top/run_smoke.sh``          top smoke test, frozen coefficients, output compared with
                                    the RX stream delayed by FB_DELAY
``tests/top/run_bench.sh``          the runs of the top testbench, with the figures
``tests/top/run_compile.sh``        each unit and the top in Icarus Verilog, Verilator and
                                    Yosys read_slang
==================================  =========================================================

Both simulations use the engine stand-in ``tests/top/stand_in/fbc_engine.sv``
unless ``ENGINE=real`` is set, and run with assertions on. The stand-in
returns e = d, so in ``run_bench.sh`` the residual values differ from the
model and every run reports BENCH FAIL. The script counts the remaining
errors separately, and only those, the figures and the assertions are
meaningful there.

Checks in the RTL
-----------------

The RTL contains immediate assertions for the following cases:

* two engines on one bank in one cycle,
* two port A writes to one bank in one cycle,
* an E write while ``e_free`` is low,
* a residual that overruns its engine queue, or that belongs to no
  active band of the frame,
* an E write picked in the cycle of a synthesis start,
* a copy of d overwritten before it went to the E buffer,
* a task to an engine whose gate enable is low,
* squelch that rises while a filterbank frame is being prepared, or a
  frame command whose discard flag differs from the squelch level.
