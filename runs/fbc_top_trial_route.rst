Top placement and trial global route
====================================

This run placed ``fbc_top`` on the die of 4,469.76 x 2,793.42 um and routed
it globally on Metal2 to Metal5, to size the spine strips and pin channels
(design review R4 and R5). The engines were the 1,077.6 um placeholder view,
and the netlist was the first synthesis of the top with the engines as
black boxes, so every figure here is an estimate. The clock is ideal.

Placement
---------

The placement stage stitched the top's four chains on ``scan_in[11:8]`` and
``scan_out[11:8]``, placed with timing and routability driving, repaired
design rules and the worst 2% of the setup endpoints:

.. code-block:: text

    place: chain on bit 8 has 3004 flops, from u_synthesis.memory_wdata\[1\]$_SDFF_PP0_ to u_ref_analysis.poly_acc_re\[12\]\[21\]$_DFF_P_
    place: 96891 cells with port buffers
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    place: setup_wns_ns -1.221
    place: setup_tns_ns -31.52
    place: cells 108840
    place: cell_area_um2 1652788

The worst path runs from ``u_rx_ingress.sample_count[0]`` through a
``sg13g2_nand4_1`` that drives 0.170 pF with a slew of 3.0 ns, to
``u_rx_ingress.spare_valid``. The RX ingress sits at the west edge and that
net crosses to the logic in the spine, about 1.5 mm, without a register. The
next endpoints (``read_count``, two inferred clock gates) share the same
cone. A register on that crossing in the RTL, or buffering of the net, is
needed. Placement took 31 minutes on 4 threads.

The floorplan check passed on the placed database, with these utilizations
of the area left by macros, halos and hard blockages:

.. code-block:: text

      ok    utilization north strip: 13.5% of 788508 um2 (at most 70%)
      ok    utilization south strip: 20.8% of 1518477 um2 (at most 70%)
      ok    utilization centre band: 38.2% of 536079 um2 (at most 70%)
      ok    utilization north banks: 21.0% of 1877989 um2 (at most 70%)
      ok    utilization south banks: 33.6% of 1878171 um2 (at most 70%)
      ok    spine routing strips: 4 soft blockages, 0.4% of their area holds cells (at most 10%)
    check_floorplan_top: 43 passed, 0 failed

The placer pulled the filterbanks out of their strips into the free ends
of the spine, towards the history memories (``runs/fbc_top_placed.png``).
The strips hold less than a quarter of their area, so they can shrink to
the delay lines' 110 um, which would bring the die to about 3,950 x
2,470 um.

Global route
------------

The router stopped its overflow repair after 12 iterations, as set:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal2          628546        183850           29.25%             0 /  2 / 940
    Metal3         1101581        402179           36.51%             3 /  0 / 221
    Metal4         1553491        168770           10.86%             1 /  5 / 2384
    Metal5         1873890        320088           17.08%             7 /  0 / 507
    ---------------------------------------------------------------------------------------
    Total          5157508       1074887           20.84%            11 /  7 / 4052
    global_route: 2970 of 239940 routing cells over capacity, worst 120.6%
    global_route: setup_wns_ns -3.084
    global_route: setup_tns_ns -715.79

The usage is low across the die, but the overflow is concentrated in the
centre band and at the ends of the bank 1 and bank 2 pin channels
(``runs/fbc_top_congestion.png``), where the four engines' buses (275 pins
each) meet the crossbar and turn north and south into the routing strips.
The strips beside the memories themselves are not congested, so R4 holds
there. The most overflow is on Metal4, which carries the north-south buses
out of the centre band. The slack at global route is 1.9 ns worse than at
placement because the long crossings were not buffered for the route
parasitics.

==========================  ===============  ===============
Figure                      Placement        Global route
==========================  ===============  ===============
setup WNS, ns (slow)        -1.221           -3.084
setup TNS, ns (slow)        -31.52           -715.79
total overflow              (not routed)     4,052
routing cells over 100%     (not routed)     2,970 of 239,940
cells                       108,840          108,840
cell area, um2              1,652,788        1,652,788
==========================  ===============  ===============

Next step: widen the centre band (240 um to about 360 um) and the pin
channels of banks 1 and 2, where the router ran out, and route again. That
run was not made. The overflow repair did not converge in 12 iterations,
so the figure is an upper bound for these settings.

Failed or unchecked
-------------------

- The floorplan check was run on a copy of the grid database with
  ``u_engine1`` and the bank 2 history memory turned to R0, and failed as it
  should:

  .. code-block:: text

        FAIL  u_engine1 place: NE R0, expected NE MY
        FAIL  u_engine1 pins: 275 pins within 1077.30 um of the spine edge, spanning 235.2 um from mid-height side
        FAIL  bank 2 orientation: coefficient R0 and history R0, expected R0 (pins south) and MX (pins north)
        FAIL  bank 2 pin channel: -76.97 um, at least 60.0
        FAIL  engine channel blockages: 1 of 2 channels closed to cells
      check_floorplan_top: 38 passed, 5 failed

- The engine was the placeholder view, whose port timing is invented
  (0.6 ns setup and 1.2 ns clock to output at the slow corner). Paths into
  and out of the engines are therefore not judged.
- The netlist predates the revised engine ports (``task_start``,
  ``task_quiet``), so the top's synthesis target did not build at the time
  of this run.
- A second placement on a newer netlist (84,521 cells, 1,419,893 um2 after
  scan replacement, engine parameters stripped from the black boxes by
  hand) failed in the final legalization:

  .. code-block:: text

      [INFO DPL-0035]  input12571
      [INFO DPL-0035]  input12572
      [ERROR DPL-0036] Detailed placement failed.

  The two port buffers were left in row pieces of about 10 um, such as the
  one between the two south delay lines. The floorplan now also cuts rows
  shorter than 20 um. That change was checked on the floorplan alone, and
  the placement was not run again.
- No clock tree, no IR drop analysis, no detailed route.
