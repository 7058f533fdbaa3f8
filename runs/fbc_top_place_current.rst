Top placement on the current netlist
====================================

This run placed ``fbc_top`` from the synthesis of the RTL whose bench
passes all ten runs, with the four engines as the abstract of the placed
engine (1,074.72 um square; its timing views come from a placement with
ideal clocks, so the paths into and out of the engines are estimates). It
ran ``make top-place THREADS=4`` in about 35 minutes.

.. code-block:: text

    synth: cells_without_buffers 83699
    synth: logic_cells 71147
    synth: flops 11837
    floorplan: die 4457.76 x 2785.86 um, aspect 1.600
    place: setup_wns_ns -0.420
    place: setup_tns_ns -13.05
    place: hold_wns_ns -0.289
    place: cell_area_um2 1517470
    check_floorplan_top: 43 passed, 0 failed

The worst path runs from the reference analysis's transform stage register
to the history writer's ``ref_bin_data`` register. One ``sg13g2_xnor2_1``
inside the analysis drives 0.129 pF at a slew of 1.66 ns and takes 1.32 ns:

.. code-block:: text

     1    0.129    1.662    1.319    3.701 ^ _236208_/Y (sg13g2_xnor2_1)
     ...
                                    -0.420   slack (VIOLATED)

The same cone ends at ``rx_bin_data`` at -0.40 ns. That net was not
buffered by the placement's repair, so a repair of slew and capacitance at
this net, or moving the bin register next to the adder, is the fix to try
first. Hold is from ideal clocks, before the clock tree, and does not count
yet. The asynchronous group meets recovery with 0.40 ns to spare.

Compared with the first placement (``top_place1``, a placeholder engine and
an earlier netlist, -1.221 ns), the RX ingress path that limited that run
is no longer among the failing endpoints. The ingress units were rewritten
for the bounded input queue in between, and the cause was not traced
further.
