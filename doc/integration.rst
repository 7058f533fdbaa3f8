Integration of feldspar-fbc
===========================

``fbc_top`` is the subband feedback canceller of the repeater. It takes the
received stream and the delayed transmit signal as a reference, removes the
reference from the received signal in up to 12 of its 16 subbands, and
sends the residual out as a third stream. The block runs on one clock,
``clk``, at 133.33 MHz. It contains 11 SRAMs and four placements of the
hardened engine partition ``fbc_engine``. The chip carries two instances,
one for each link direction.

The ports, packets and registers are specified in the Interface of
feldspar-fbc, and the arithmetic and schedule in the Specification of
feldspar-fbc.

What you receive
----------------

The Makefile of the repository builds the hand-off views from a clean checkout.

=========  ==================================================================
View       Content
=========  ==================================================================
GDS        full layout of ``fbc_top``, with the four engines and 11 SRAMs
LEF        abstract with the pins, obstructions and supply straps
Liberty    timing of the ports at the slow (1.08 V, 125 C) and fast corners
Netlist    Verilog netlist of the routed block
SPEF       parasitics extracted from the routed block
SDC        constraints of the modes ``func`` and ``shift``
=========  ==================================================================

The same views of ``fbc_engine`` come with it for reference. The top views
keep the engine as a separate module, so you need its netlist and SPEF
next to those of the top when you repeat flat timing across both levels.

Placement
---------

The block is a 1.6:1 rectangle, planned at about 2,560 x 1,600 um. The LEF
gives the final size. Signals are routed on Metal1 to Metal5, and the power
grid uses TopMetal1 and TopMetal2. The pins sit where the streams enter and
leave the floorplan.

=====================  ===============================================  ================================
Interface              Ports                                            Side
=====================  ===============================================  ================================
RX and configuration   ``rx_valid``, ``rx_ready``, ``rx_data``,          west, in the north strip
                       ``rx_tag``, ``rx_last``
Reference              ``ref_valid``, ``ref_ready``, ``ref_data``       east, in the south strip
Output                 ``out_valid``, ``out_ready``, ``out_data``,      east, in the south strip
                       ``out_tag``, ``out_last``
Clock, reset and test  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,  south, within the spine's width
                       ``scan_in``, ``scan_out``
=====================  ===============================================  ================================

Clock and reset
---------------

``clk`` is the only clock. It runs at 7.5 ns in mode ``func`` and at 50 ns
(20 MHz) in mode ``shift``. The constraints use a clock uncertainty of
225 ps for setup and 50 ps for hold. Clock gates at the roots of the
engines and filterbanks are inside the block, and the clock tree of the
block balances their insertion delay.

``rst_n`` is asynchronous and active low, and a two-stage synchronizer
inside the block releases it. You must hold it low for at least 4 cycles
of ``clk`` with the clock running, two for the synchronizer and two for the
clock-gate latches. After the release the block clears its 11 memories in
256 cycles. During the reset and the clear, ``rx_ready``, ``ref_ready`` and
``out_valid`` are low, and you can start both input streams once the ready
signals rise.

A reset drops any word in flight, and a status packet can end without its
last word. Reset the RX front end and the TX path interface together with
the block to avoid a partner that waits for the rest of a packet.

Streams
-------

The three streams follow the usual valid and ready rules, and a ready
output does not depend combinationally on the valid input. The budgets
below are the external part of the 7.5 ns period, counted from the mean
clock arrival, with 0 ns as the minimum for hold. The handshake output of
each stream has the same budget as its data.

=======================================  ===============  ===============
Ports                                    Input delay      Output delay
=======================================  ===============  ===============
``rx_*``                                 3.4 ns           3.4 ns
``ref_*``                                3.8 ns           3.8 ns
``out_*``                                3.0 ns           3.0 ns
other ports in ``func``                  3.8 ns           3.8 ns
all ports in ``shift``                   20 ns            20 ns
=======================================  ===============  ===============

The constraints drive the inputs with sg13g2_buf_4 and load the outputs
with 15 fF.

Both input streams carry 16-bit I and Q samples at 15.36 Msps, one sample
per 8.68 cycles on average. When saturated, the block takes 18.7 Msps at
6 taps and 16.9 Msps at 7. The output carries one residual sample for each
RX sample, in blocks of eight, with status packets only between blocks.
With no band cancelled, output sample k reproduces RX sample k - 56.

The end-to-end latency from an RX sample to its residual is specified at
5.0 us or less. The limit holds only under the following conditions:

* The reference sample that completes a frame of eight samples must arrive
  no later than the RX sample that completes it. A later reference adds
  its delay to the latency.
* ``out_ready`` must stay high. A stall of the output adds its length.

When ``out_ready`` is low, the block holds its frames and then lowers
``rx_ready`` and ``ref_ready``, and no sample is lost. Note that the same
happens when the reference stops. The RX port stops once its input side is
full, and configuration packets in the RX stream wait with the samples.

Configuration
-------------

After the clear, the registers hold their reset values, and the block
cancels from the first frame with them.

==============  ===============  ==========================================
Register        Reset value      Meaning
==============  ===============  ==========================================
CONTROL         0x00000000       not squelched, not frozen
PLAN            0x00000C00       first band 0, 12 active bands
STEP            0x00001000       step size 1/16
REGULARIZE      0x00000100       regularization 256
==============  ===============  ==========================================

To set your own values, send one write packet for registers 0 to 3 ahead of
the first RX sample. Its header is 0x10000004, followed by the four data
words. Written values are taken at the first frame of phase 0 whose first
RX sample follows the last word of the packet. That frame is a quiet frame
(no adaptation), and the values apply from the next frame, in which every
active band restarts its Gram terms.

Write packets can follow each other closely. Packets taken at the same
frame are merged, and a packet waits at the RX port only when two earlier
packets wait for two different frames. A read packet is not held. Its
reply is a status packet with ``out_tag`` high on every word and ``out_last`` on the last.

Read STATUS after start-up. ``packet_error`` reports a malformed or
truncated packet, which changed no register. ``bank_conflict`` must stay
at 0, and a 1 points to a fault in the block. Writing 1 to a bit clears it.

Squelch and freeze
------------------

Set squelch (CONTROL bit 0) while the repeater must not transmit the
residual. The output then carries zero samples, one block of eight for
each eight RX and reference samples accepted, so keep both input streams
running. The filterbanks, the history and the engines stop, and their
clocks are gated. When you clear squelch, the output stays zero for 24
frames (192 samples) from the frame that takes the change, while the
filterbanks and history refill. Cancellation then resumes with the
coefficients that were kept.

Freeze (CONTROL bit 1) stops the adaptation and keeps the coefficients,
while the residual is still computed. Squelch and freeze together are the
idle state, for which the standard-cell power target is at most 15% of full
load. A change of PLAN or of squelch waits until the engines have written
back their last updates before it acts.

Test interface
--------------

The block has full scan with muxed-D flops.

======  ============  ===========  =============  =====================
Mode    Period        ``scan_en``  ``test_mode``  Use
======  ============  ===========  =============  =====================
func    7.5 ns        0            0              normal operation
shift   50 ns         1            1              scan shift
======  ============  ===========  =============  =====================

``test_mode`` opens all clock gates and drives the flop resets straight
from ``rst_n``, so hold ``rst_n`` high while you shift. The 12 chains are
stitched by placement.

=========================================  ==========================
``scan_in`` and ``scan_out`` bits          Chains through
=========================================  ==========================
1:0                                        ``u_engine0``
3:2                                        ``u_engine1``
5:4                                        ``u_engine2``
7:6                                        ``u_engine3``
11:8                                       the top
=========================================  ==========================

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal, and its
timing is specified at the slow corner of 1.08 V. Its grid is Metal1 rails with TopMetal1 and
TopMetal2 straps, and you connect the chip grid to the TopMetal2 straps.
The engines take their supply from Metal5 pins joined from TopMetal1, and
the SRAMs from a Metal5 macro grid.

The static IR-drop limit of 3% per rail is split into 1.0% in the
engines and 2.0% in the top. The drop in the chip grid adds to these, so
budget it at the chip level.

Status
------

The figures of this block (area, timing, power, latency and bank latency)
come from the runs recorded under ``runs/``, and this document quotes none
of them. Sign-off is not reached yet. The open cases are listed in the
Design review of feldspar-fbc.
