Interface of feldspar-fbc
=========================

You connect ``fbc_top`` to the RX front end on the west, to the delayed TX
output (the reference) and the TX path on the east, and to the test
controller on the south. All ports are synchronous to ``clk`` except
``rst_n``.

Top ports
---------

=================  =====  ======  ===============================================================
Port               Dir    Width   Function
=================  =====  ======  ===============================================================
``clk``            in     1       clock, 133.33 MHz
``rst_n``          in     1       asynchronous reset, active low
``rx_valid``       in     1       RX word valid
``rx_ready``       out    1       RX word accepted when valid and ready are both high
``rx_data``        in     32      sample (I in 31:16, Q in 15:0) or configuration word
``rx_tag``         in     1       1 for a configuration word
``rx_last``        in     1       last word of a configuration packet, ignored when rx_tag is 0
``ref_valid``      in     1       reference sample valid
``ref_ready``      out    1       reference sample accepted
``ref_data``       in     32      reference sample (I in 31:16, Q in 15:0)
``out_valid``      out    1       output word valid
``out_ready``      in     1       output word taken when valid and ready are both high
``out_data``       out    32      residual sample or status word
``out_tag``        out    1       1 for a status word
``out_last``       out    1       last word of a status packet, 0 on residual words
``scan_en``        in     1       scan shift enable
``test_mode``      in     1       test mode, root clock gates open, resets from the port
``scan_in``        in     12      scan chain inputs
``scan_out``       out    12      scan chain outputs
=================  =====  ======  ===============================================================

The streams follow the usual valid and ready rules. A valid word and its
side signals stay unchanged until the word is transferred, and ready does
not depend combinationally on valid. ``rx_ready`` and ``ref_ready`` are driven
straight from registers. While the reset or the memory clear is active,
``rx_ready`` and ``ref_ready`` are low and ``out_valid`` is low. The block
lowers the ready signals with ``rst_n`` and raises them on the 258th rising
edge of ``clk`` after ``rst_n`` rises (two synchronizer edges and
CLEAR_CYCLES), and on the 256th with ``test_mode`` high.

Engine ports
------------

All engine ports are registered on the engine side.

=========================  =====  ======  =========================================================
Port                       Dir    Width   Function
=========================  =====  ======  =========================================================
``clk``                    in     1       gated clock from the top
``rst_n``                  in     1       synchronized reset from the top, asynchronous at the flops
``task_start``             in     1       slot start, one cycle, to every engine
``task_valid``             in     1       a slot task for this engine, with task_start
``task_subband``           in     4       band
``task_bank``              in     2       bank of the band (band mod 4)
``task_slot``              in     2       slot 0 to 2
``task_hist_index``        in     5       history index of the frame
``task_phase``             in     1       0 in an update frame
``task_fresh``             in     1       rebuild the Gram terms, no update
``task_zero``              in     1       start from zero coefficients (with fresh)
``task_step``              in     16      step size mu
``task_reg``               in     16      regularization
``task_freeze``            in     1       no solve and no first column
``task_quiet``             in     1       residual only, no update and no write-back
``task_busy``              out    1       write-back words held, not yet written
``bank_req_valid``         out    1       request valid
``bank_req_write``         out    1       1 for a coefficient write-back
``bank_req_bank``          out    2       bank
``bank_req_coef_addr``     out    6       coefficient memory address
``bank_req_hist_addr``     out    8       history memory address (reads)
``bank_req_wdata``         out    64      coefficient write data
``bank_rsp_valid``         in     1       read data valid, 6 cycles after the request
``bank_rsp_data``          in     96      coefficient word in 95:32, history word in 31:0
``res_valid``              out    1       residual valid, once per slot
``res_subband``            out    4       band of the residual
``res_data``               out    32      residual e(n), I in 31:16, Q in 15:0
``scan_en``                in     1       scan shift enable
``test_mode``              in     1       test mode
``scan_in``                in     2       scan chain inputs
``scan_out``               out    2       scan chain outputs
=========================  =====  ======  =========================================================

Configuration packets
---------------------

A configuration packet is a run of RX words with ``rx_tag`` high, ending
with ``rx_last`` high. Word 0 is the header:

=======  =======================================================
Bits     Field
=======  =======================================================
31:28    command: 1 write, 2 read
27:24    0
23:16    first register address
15:8     0
7:0      count N of registers, 1 to 8
=======  =======================================================

A write packet carries N data words after the header, for registers
address to address + N - 1. A read packet is the header alone. A read
returns a status packet on the output stream. It holds a header with
command 2, the address and N, followed by N register values, with
``out_tag`` high on every word and ``out_last`` on the last.

A packet is malformed when its command is not 1 or 2, N is 0 or above 8,
a register is outside 0 to 5, a read-only register is written, a PLAN
value is invalid, or ``rx_last`` comes on another word than the last.
An RX word with ``rx_tag`` low inside a packet ends the packet early and
is taken as a sample. A malformed or truncated packet changes no register,
sends no reply and sets ``packet_error`` in STATUS. A write packet takes
effect as a whole when its last word is accepted.

Registers
---------

=======  ===========  ======  ==========  =====================================================
Addr     Name         Access  Reset       Fields
=======  ===========  ======  ==========  =====================================================
0        CONTROL      RW      0x00000000  bit 0 squelch, bit 1 freeze
1        PLAN         RW      0x00000C00  3:0 first, 11:8 count (1 to 12)
2        STEP         RW      0x00001000  15:0 step size mu (mu / 65536)
3        REGULARIZE   RW      0x00000100  15:0 regularization
4        STATUS       RW1C    0x00000000  bit 0 bank_conflict, bit 1 packet_error (sticky)
5        ID           RO      0x46424301  identification
=======  ===========  ======  ==========  =====================================================

Writing 1 to a STATUS bit clears it at once. Every other written value is
taken at the packet's frame F and applies from frame F+1 (Specification
of feldspar-fbc, section Scheduler). A read returns the values last
written, whether or not they have been taken yet.

Requests that meet
------------------

======================================================  ====================================================
Case                                                    Outcome
======================================================  ====================================================
Two engines on one bank in one cycle                    cannot happen by the slot map, and if it did, the
                                                        lower engine would win and set ``bank_conflict``
History port A and port B in one cycle                  different addresses by the circular buffer
A configuration packet and samples                      packets and samples are in one ordered stream
A status reply and residual samples                     the reply goes out at a block boundary after the
                                                        packet's last word, not at a fixed one
A plan change or squelch against a frame in flight      taken at the packet's frame F, a quiet frame, with
                                                        the new values applied from F+1
Output back-pressure                                    the pipeline holds, then ``rx_ready`` and
                                                        ``ref_ready`` fall, and no sample is lost
======================================================  ====================================================
