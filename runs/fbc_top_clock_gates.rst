Top clock gates moved to their registers (not adopted)
======================================================

The third routed top misses setup by 2.46 ns on the flow's extraction, and its
worst path starts on the receive filterbank's gated branch, 1.7 ns after its
capture register. Clock arrival at the register clock pins of the third routed
top (slow corner, ``6_final.spef``, routed engine views), by block:

==================  =========  ==========  ==========  ==========
Group               Registers  Min, ns     Mean, ns    Max, ns
==================  =========  ==========  ==========  ==========
top level           1,275      5.090       5.429       6.286
u_rx_analysis       2,744      5.258       5.531       6.619
u_ref_analysis      2,744      5.206       5.369       5.679
u_synthesis         2,306      4.938       5.140       5.339
u_scheduler         1,634      5.100       5.523       5.964
u_crossbar          476        5.101       5.467       6.151
u_engine0..3/clk    4          2.749       2.93        3.043
==================  =========  ==========  ==========  ==========

The engines' clock pins are reached at about 2.9 ns, and the tree then delays
every top register to about 5.4 ns to match the engines' own insertion. The
worst path's launch clock shows where the rest comes from:

.. code-block:: text

     2    0.113    0.712    0.730    2.959 ^ u_gate_rx_analysis.u_cell/GCLK (sg13g2_slgcp_1)
     ...
     1    0.017    0.031    0.151    4.012 ^ delaybuf_47_clk/X (sg13g2_buf_16)
       (five delay buffers)
     1    0.184    1.157    0.936    5.354 ^ _293789_/GCLK (sg13g2_slgcp_1)
     2    0.042    0.085    0.458    5.811 ^ clkbuf_0__139286_/X (sg13g2_buf_16)
       (five more levels of buf_16)
                   0.040    0.005    6.612 ^ u_rx_analysis.group_part_im[7]$_DFF_P_/CLK

The inferred gate ``_293789_`` sat 250 um from the root buffer of its own
branch, so the ``slgcp_1`` drove 0.184 pF at 1.16 ns of slew, and the tree had
put five delay buffers ahead of it. The capture register hangs on another gate
of the same filterbank, ``_293831_``, which switched in 0.29 ns. Of the 172
gates, 11 sat more than 100 um from the first cell they drive.

Trial (p4), from the third top's placement: before the tree, each clock gate
was moved to the centroid of the pins it clocks (two passes, so that root gates
follow the gates below them) and legalized; the tree stage's repair also limited
data slew to 0.75 ns at the slow corner. ``make BLOCK=fbc_top THREADS=4 grt``
in a separate worktree.

.. code-block:: text

    cts: 171 clock gates moved to their sinks, first pass 367.6 um on average

==================  =============  =============  =============
Stage               Setup WNS, ns  Setup TNS, ns  Hold WNS, ns
==================  =============  =============  =============
p3, 5_cts           -2.104         -1,518.92      +0.080
p4, 5_cts           -1.606         -536.10        +0.056
p3, 5_grt           -1.672         -1,030.17      -0.354
p4, 5_grt           -1.917         -1,471.82      -0.330
==================  =============  =============  =============

The tree stage gained 0.5 ns and two thirds of the TNS, but global route lost it
again, so the trial was not routed and the change is not in the flow. At global
route the receive filterbank still launches 1.3 ns after the capture register
(6.269 against 4.967 ns on ``rx_bin_data[2]``), and the path carries a hold
delay cell of 0.76 ns, so moving the gates did not balance the branches. Below
each gate the tree builds several levels of buf_16 (six below ``_293789_``,
nine below ``_293831_``), so a gate is clocked well before its registers, and
the enable paths into the gates lose that difference (``_293829_/GATE`` at
-1.82 ns at global route). The launch clock of the p4 path was not traced
level by level.

Two more findings of the trial:

* A data slew limit of 0.75 ns in global route's repair stopped the
  incremental router (``GRT-0228``, an edge usage of 65534); 1.0 ns, as in
  the third top, ran through.
* The tree stage's worst 50 paths were recovery paths from ``rst_n`` through
  the reset synchronizer's test bypass, which exists only with ``test_mode``
  at 1 (shift mode, timed at 50 ns); the flow leaves ``test_mode`` free so
  that repair buffers it. A false path through the net ``rst_sync_n`` did not
  remove them, because repair had moved the mux's output onto another net.

Next: trace the p4 launch clock, build gated branches of fewer levels (gates
nearer the leaves), and a false path in the flow from ``rst_n`` itself.
