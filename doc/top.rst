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

A residual goes into the E buffer in the cycle after ``res_valid``. When
several engines deliver in the same cycle, the lowest engine goes first and
the others wait in one holding register each. Inactive bands take d from
the copy, in the cycles that no residual uses. The synthesis starts in the
cycle after the last E write, with mode 0 for a normal frame, 1 in the
refill after squelch and 2 in a squelched frame.

Frame start
-----------

Frame f starts its slots when all of the following hold:

* the bins of both streams are written to port A (not needed in a
  squelched frame),
* the three slots of frame f-1 are over, or end in this cycle,
* the synthesis feed has room.

The feed holds one frame whose E words it writes and one frame behind it.
A frame is handed over when no frame waits behind the current one, and
either the current frame has started the synthesis or ``start_ready`` is
high. With ``start_ready`` high, the synthesis is idle and takes the start
of the current frame as soon as its last residual is written, which is
before the residuals of the next frame can fill the holding registers.
This lets the slots of consecutive frames follow each other every 3·T
cycles. When the output stalls, ``start_ready`` stays low and each frame
waits for the start of the one before.

Changes and packets
-------------------

The RX ingress counts the RX samples it passes on. A write packet ending
after N samples is taken at frame F = 2·ceil(N / 16), the first even frame
whose first sample is still to come. The configuration unit keeps the
written values for reads and a queue of two entries, each with the full
register set and its frame F. A packet with the F of the newest entry is
merged into it. When the scheduler commands frame F, F runs as a quiet
frame with the old values, and the entry becomes the set in use from F+1.

The ingress holds a header word while any of the following is true:

* the previous packet has not reached the configuration unit yet,
* a status reply is waiting to be sent,
* the packet writes registers 0 to 3, both entries are full and the
  newest one has another F.

A header that waits fills the input register and its skid entry, and then
``rx_ready`` falls. A STATUS write acts when its packet ends and does not
use the queue. A malformed or truncated packet sets ``packet_error`` when
it ends and changes nothing else.

Fresh and zero flags
--------------------

Every active band is fresh in frame 0, in the frame after a processed
quiet frame and in the first frame after the refill. In those frames a
band has the zero flag when it was not active in the last processed frame
outside the refill. The refill frames do not change that reference, so
after squelch the zero flag compares with the plan before the squelch.

Flow control
------------

An output stall travels back to the input ports in this order:

1. The egress fills its output register and skid entry, and the
   synthesis keeps its block.
2. The synthesis lowers ``start_ready``, and the feed keeps the frame.
3. The next frame cannot start its slots, so the scheduler issues no
   further command.
4. Both analyses fill up with samples and lower ``in_ready``.
5. Both ingress units fill their registers and lower ``rx_ready`` and
   ``ref_ready``.

No stage drops a word, so no sample is lost.

Output stream
-------------

The egress counts the samples of each block. A status packet can start
only when the count is at a block boundary, and then it runs to its last
word before the next block continues. At a boundary a waiting status
packet goes first. Status words have ``out_tag`` high on every word and
``out_last`` on the last. The output port is driven from a register, and
``out_ready`` goes only into the register enables.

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

Checks in the RTL
-----------------

The RTL contains immediate assertions for the following cases:

* two engines on one bank in one cycle,
* two port A writes to one bank in one cycle,
* an E write while ``e_free`` is low,
* a residual that overruns its holding register, or that belongs to no
  active band of the frame,
* a copy of d overwritten before it went to the E buffer,
* a task to an engine whose gate enable is low.
