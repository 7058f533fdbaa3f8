Engine placement: size, rebuffer chains and the reset tree
==========================================================

These runs took the first complete engine RTL (``TAPS`` = 6) through
synthesis, floorplan, grid, scan insertion and placement with
``make place``. Timing is at the slow corner with scan flops, clock gates,
5% derates and 225 ps of setup uncertainty, on ideal clocks and placement
parasitics. The figures come from ``build/fbc_engine/reports/4_place.figures``.

Engine size
-----------

Synthesis gave far more than the 15,000 cells of the plan, so the die at
58% came out 1,075 um on a side, not the 645 um of the architecture plan:

.. code-block:: text

    synth: cells 53150
    synth: buffers 10872
    synth: cells_without_buffers 42278
    synth: flops 5146
    floorplan: cell area 654779 um2 at 58% gives a core side of 1066.0 um and a die side of 1074.72 um

The flops explain most of it. The three slot contexts each keep a full set
of coefficients (``w_reg``, 1,152 flops) and regressor words (``x_reg``,
768 flops), and the Gram and solve values add about 2,000 more. Every flop
that has no reset also takes a tie cell on its reset pin (4,577 ties). The
tap count moves the size little (``make engine-taps``):

=====  ======================  =======  ==========
TAPS   Cells without buffers   Flops    Area, um2
=====  ======================  =======  ==========
4      38,432                  4,549    619,093
5      40,280                  4,849    656,773
6      41,873                  5,146    679,905
7      43,121                  5,443    705,337
=====  ======================  =======  ==========

Rebuffer chains
---------------

The first run missed setup by 3.0 ns. Its worst path ended in a string of
32 ``sg13g2_buf_1`` cells that ``repair_timing`` had added on one net and
then left, each stage about 0.1 ns:

.. code-block:: text

     2    0.012    0.239    0.243    5.930 ^ _70698_/Y (sg13g2_xnor2_1)
     1    0.008    0.071    0.207    6.136 ^ rebuffer29771/X (sg13g2_buf_1)
     1    0.008    0.064    0.141    6.277 ^ rebuffer29770/X (sg13g2_buf_1)
    ...
     1    0.006    0.052    0.112    9.325 ^ rebuffer29742/X (sg13g2_buf_1)
                                    -3.018   slack (VIOLATED)

``flow/fbc_engine/eco.tcl`` now removes every rebuffer cell that sits in
such a chain (141 in the first run, 180 in the second) and then repairs by
sizing and pin swaps only.

Reset tree
----------

``repair_design`` built the ``rst_n`` net as strings of up to ten
``sg13g2_buf_1`` stages, and recovery failed by 0.92 ns at the far flops.
The second run used ``repair_design -buffer_gain 4.0``, which builds trees
and brought recovery to -0.40 ns. It also added buffers on 14,568 nets,
5,000 more buffers than the first run, and raised the placed utilization
to 74.8%, above the 70% that the floorplan check allows. The third run
goes back to plain ``repair_design`` and keeps the chain removal.

Results
-------

Run 1 had no chain removal. Run 2 added it with ``-buffer_gain``, and run 3
keeps it with plain ``repair_design``. Runs 2 and 3 placed the same
netlist, and run 1 an RTL a few edits older.

=====================================  ==========  ==========  ==========
Figure                                 Run 1       Run 2       Run 3
=====================================  ==========  ==========  ==========
Setup WNS, ns                          -3.018      -2.709      -2.646
Setup TNS, ns                          -1,923      -2,549      -2,601
Recovery WNS (``rst_n``), ns           -0.92       -0.40       -1.22
Hold WNS at the fast corner, ns        0.089       0.087       0.087
Cells                                  52,723      56,081      52,430
Cell area, um2                         764,962     846,572     764,236
Placed utilization                     67.4%       74.8%       67.5%
=====================================  ==========  ==========  ==========

Run 3 passes the flow checks of ``make ci-flow`` in both modes (no
unconstrained endpoint, every name in the constraints found, every supply
pin on its net) and every item of ``scripts/check_floorplan.tcl``. Its
layout is ``runs/fbc_engine_place.png``, and its abstract
(``make abstract``, one session a corner) is 1,074.72 um square.

What limits timing
------------------

Neither run comes near the target of -0.375 ns, and the flow alone will not
reach it. The worst paths are in the RTL:

- ``rst_n`` reaches the D pins of ``r00`` and ``r01`` through logic. The
  Gram registers have no reset but are assigned in a block with an
  asynchronous reset, so synthesis holds them with ``rst_n`` as an enable.
  The path starts after the 4.125 ns input budget and passes a 32-bit
  adder (``rst_n`` to ``r01[1][29]``, -2.71 ns). Moving the registers
  without a reset into a block of their own removes it.
- ``context_pc`` to the operand registers of the multiply-accumulate unit
  (``u_cmac.a1_q``) passes the program decode (``program_op``) and the
  operand select, about 50 gate levels and 8.5 ns (-1.7 ns). A register on
  the decoded operation, one cycle ahead, would split it.
- ``rst_n`` recovery needs a proper buffer tree, or a reset port that the
  engine registers once per region. The clock tree stage is a second
  chance for it, since the tree's insertion delay moves the reset's
  required time.

Not checked here: clock tree, routing, hold after the tree, and the
shift mode's timing, which sign-off reads from the same placement.
