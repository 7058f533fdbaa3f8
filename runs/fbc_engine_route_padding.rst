Engine routing with padded cells
================================

The engine's route with the pins spread over 600 um (record "Engine routing
with the wider pin span") ended its 24 passes with 138 violations, 115 of
them Metal2 and Metal3 shorts and spacing in one patch between x = 800 and
1,000 um and y = 200 and 600 um, west of the pins. The placer had filled
that patch to its target density with the logic behind the pins. These runs
lower the cell density there and take the engine to a routed database. All
use the engine RTL of commit c4c516c, the die of 1,343.04 um and the
placement density of 0.60.

Placement
---------

Run 8a put a placement blockage with a maximum density of 45% over x = 760
to 1,040 um and y = 160 to 600 um after the first placement. The region was
emptied instead (density 0.574 before, 0.000 placed), the logic around it
stretched, and the tree stage read -0.681 ns on ``u_cmac.partial[3]``,
where an ``a221oi_1`` drove 58 fF at a slew of 1.18 ns. The run was
dropped.

Run 8 pads every cell that the first placement put in the same region by
one site on each side (4,154 cells). Legalization then spreads them, and
the padding is not kept in the database, so later stages move cells only to
legalize.

.. code-block:: text

    place: region (760 160 1040 640) cell density 0.574 at the first placement, 4154 cells padded by 1 sites a side
    place: region (760 160 1040 640) cell density 0.562 placed

==========================  ==========  ==========  ==============  ============
Figure                      Placement   Tree        Global route    Detailed
==========================  ==========  ==========  ==============  ============
setup WNS, ns (slow)        +0.100      -0.084      -0.054          +1.044
setup TNS, ns (slow)        0.00        -0.40       -0.29           0.00
hold WNS, ns (fast)         +0.087      +0.031      +0.023          -0.061
cells                       54,322      57,381      57,592          57,592
utilization                 0.483       0.552       0.553           0.553
==========================  ==========  ==========  ==============  ============

Figures up to global route rest on estimated parasitics; the detailed
column is the route stage's own estimate, and the routed figures on
extracted parasitics are in the ECO section below.

Global routing passed with no overflow. Antenna repair, now with a ratio
margin of 20%, took 90 violations to 0 with 12 jumpers and 132 diodes.

Detailed routing
----------------

``make route BLOCK=fbc_engine THREADS=9`` converged in 21 of the 24 passes
allowed, in 47 minutes against more than 2 hours before. Violations at the
end of each pass, from the router's log:

.. code-block:: text

    22992 10784 9817 2453 1403 835 590 353 294 258
    154 126 66 58 58 58 2 2 2 1 0

========================================  ===============  ===============
Figure                                    Pin span (7)     Padded (8)
========================================  ===============  ===============
violations after pass 0                   39,470           22,992
violations after pass 10                  1,535            154
violations at the end                     138 (24 passes)  0 (21 passes)
time, 9 threads                           2 h 04 min       47 min
antenna nets after routing                70               28
========================================  ===============  ===============

ECO on the routed database, and the run after it
-------------------------------------------------

A scripted ECO stage on the routed database was tried: extract, repair hold,
unroute only the nets that the repair touched, the nets of any routing
violation and the port nets, and route them again. On extracted parasitics
the routed engine read no setup miss and -0.061 ns of hold, and the repair
inserted 40 hold buffers. The first attempt stopped in the router on the
port nets:

.. code-block:: text

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1342.56, 210) end=(1342.08, 210.84), layer Metal3 on net bank_req_valid

The stored wire is orthogonal (a path ending in an extended point at the
port), so the router misread its own wire end. With the port nets unrouted
as well, the router in the new session took up every net again on top of
the wires kept and did not converge:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 672377.
    [INFO DRT-0199]   Number of violations = 671249.
    [INFO DRT-0199]   Number of violations = 670832.

The stage was stopped and dropped. Hold is now repaired before routing with
100 ps to spare instead of 30 (flow/fbc_engine/clock.tcl), and the route
stage repairs antennas in the same session as the detailed route, up to
three rounds, each followed by a detailed route that takes up only the nets
the diodes touch. The fill cells go in after the diodes.

Run 9 repeats run 8 with these changes from the tree stage on:

==========================  ==========  ==============
Figure                      Tree        Global route
==========================  ==========  ==============
setup WNS, ns (slow)        -0.088      -0.066
setup TNS, ns (slow)        -0.43       -0.30
hold WNS, ns (fast)         +0.100      +0.100
==========================  ==========  ==============

Run 9 routed to 0 violations in 19 passes, and two antenna rounds in the
same session took the antenna nets to 0 (``Found 0 net violations``). The
route stage's own figures (setup +1.080 ns, hold -0.044 ns) were read with
no parasitics at all; with the extracted SPEF read back, setup at the slow
corner is -0.710 ns. The finish stage now reads its SPEF back before it
reports.

Unchecked: the database has no scan chains
-------------------------------------------

An edit of the placement script for the padding removed the call that
stitches the scan chains, so runs 8 and 9 have their scan inputs undriven.
A sign-off run on run 9, stopped before drc, lvs and gatesim, showed it:

.. code-block:: text

    FAIL  structure    undriven: 13950 undriven nets and pins ... SCD, SCE
    FAIL  slack        setup/func/slow_1p08V_125C: -0.67919 ns, unit_w_hot[11]$_DFF_PN0_/Q to u_cmac.partial[2][183]$_DFF_P_/D
    FAIL  constrained  endpoints/func: 13950 endpoints are unconstrained
    PASS  antenna, crossings, grid, parasitics, electrical, corners, bench, routing, exceptions, clocks, sdc, coverage, power

The stitching is restored, and the engine must be rebuilt from placement
(about an hour at 8 threads). The setup miss is read on extracted
parasitics where global routing estimated -0.066 ns: an ``inv_1`` drives
142 fF and a ``nand4_1`` 54 fF at slews near 1 ns, and the capture register
sits in a gated branch clocked 0.45 ns before the launch. The layer
resistance and capacitance of the estimates need calibrating against the
extraction before the next route.
