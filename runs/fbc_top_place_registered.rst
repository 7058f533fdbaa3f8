Top placement with registered readies and residual ports
========================================================

The placement of the frozen RTL (record "Top placement of the frozen RTL")
missed the target of -0.375 ns in three places, which the placement report
``build/fbc_top/reports/4_place.setup.txt`` of that RTL, placed again with
the 600 um engine pin span, showed as follows:

.. code-block:: text

    ref_ready (output)                      3.47    5.15   -1.68 (VIOLATED)
    e_data[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)  6.93    8.07   -1.14 (VIOLATED)
    e_band[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)  6.91    7.96   -1.05 (VIOLATED)

``ref_ready`` was a compare of ingress registers against the frame number,
driven over a long wire to the east port. The engine residuals went from
each engine's ``res_valid`` (an output arc of about 1.5 ns) through the
feed's four-engine arbitration, about 15 gate levels, to the E write
register. The clock tree stage of the same RTL added ``rx_ready`` at
-0.54 ns.

The RTL changes, with these reports as their reason (design review row S11
for the feed):

* ``rx_ready`` and ``ref_ready`` come from registers, loaded from next-state
  values. The port behaviour is the same cycle by cycle, and an assertion in
  each ingress compares the register with the old expression in every bench
  cycle.
* The synthesis feed registers each engine's ``res_valid``, ``res_subband``
  and ``res_data`` before its queues, and takes the engines in turn from a
  one-hot turn register. This adds one cycle to the residual path.

The top was then synthesized and placed with ``make place BLOCK=fbc_top
THREADS=6``, with full setup repair at placement (it had been bounded to 6
passes), the engine views of the engine's tree stage, and ``scan_en`` left
free in the flow so that it gets a buffer tree.

.. code-block:: text

    synth: cells_without_buffers 87657
    synth: logic_cells 74903
    synth: flops 12063
    place: setup_wns_ns -0.211
    place: setup_tns_ns -0.65
    place: hold_wns_ns -0.405
    scan_out[3] (output)                    3.47    3.69   -0.21 (VIOLATED)
    rx_ready$_DFF_PN0_/D (sg13g2_sdfrbpq_2)    6.83    7.04   -0.21 (VIOLATED)
    e_data[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.90    7.05   -0.15 (VIOLATED)

==========================  ==================  ==================
Figure                      frozen RTL          this run
==========================  ==================  ==================
setup WNS, ns (slow)        -1.680              -0.211
setup TNS, ns               -10.14              -0.65
hold WNS, ns (before tree)  -0.284              -0.405
cells without buffers       87,764              87,657
flops                       11,911              12,063
==========================  ==================  ==================

The placed top now meets the target of -0.375 ns, with ideal clocks and
estimated parasitics. The latency cost is one cycle: the sign-off bench
gives 4,972.5 ns for the worst paced run (4,965.0 before) and 4,995.0 ns
for the run with the reference one sample late (4,987.5 before). Hold is
not repaired at placement and is left to the clock tree stage.

Clock tree and global route of the frozen RTL
---------------------------------------------

Before the RTL change, the frozen RTL was taken through the clock tree
(``make cts``) and into global routing. After the tree and a full setup
repair it read -1.673 ns (TNS -215.32 ns), with the registers clocked at up
to 5.04 ns and the engines' root gates at 2.12 ns:

.. code-block:: text

    Clock clk
       5.04 source latency clear$_DFF_PN1_/CLK ^
      -2.12 target latency u_gate_engine0.u_cell/CLK ^
    --------------
       3.14 setup skew

The tree builder skips each engine's gated clock net (one sink, CTS-0041),
so the root gates sit early in the tree while the registers are balanced
against the engines' insertion, and the gates' enables lose the difference.
Global routing with 12 overflow iterations took 6 minutes and ended with
7,152 overflows, nearly all of them vertical, in the spine between
x = 2,250 and 3,000 um and y = 1,000 and 2,250 um, where the bank buses
pass the memories:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          871291        207327           23.80%             1 /  3 / 1682
    Metal3         1523476        457788           30.05%             4 /  1 / 800
    Metal4         2153087        177616            8.25%             1 /  8 / 3618
    Metal5         2590789        295553           11.41%            10 /  1 / 1052

That run was stopped in its timing repair when the RTL changed. An earlier
global route of this stage had run for 75 minutes without ending, with the
unbuffered scan enable (11,876 loads) among its nets; the flow now leaves
``scan_en`` free and untimed so that it gets a buffer tree, and bounds the
overflow iterations of the top at 12.
