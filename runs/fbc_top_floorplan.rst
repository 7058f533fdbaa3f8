Top floorplan: channel snapping and die size
============================================

These runs took ``fbc_top`` from the starting floorplan of 2,570 x 1,606 um
to the die of 4,469.76 x 2,793.42 um that the trial global route used. They
ran on a placeholder engine view with the engine's outline, pins and Metal5
supply straps, because the placed engine's abstract did not exist yet.

Engine channel wider than 30 um
-------------------------------

The first floorplan placed the engines at the computed rows, and
``place_macro`` snapped each one so that its pins lie on the routing tracks.
The floorplan check then failed on both channels between the engine pairs:

.. code-block:: text

      FAIL  channel u_engine0/u_engine2: 30.24 um, at most 30
      FAIL  channel u_engine1/u_engine3: 30.24 um, at most 30
      FAIL  engine channel blockages: 0 of 2 channels closed to cells
    check_floorplan_top: 40 passed, 3 failed

The snap had moved each north engine up by 0.24 um, and the blockages over
the channels had been drawn from the computed positions, so they no longer
covered the channels. The floorplan now moves each north engine down by
whole Metal3 tracks until its channel is at most 30 um, and draws the
channel blockages from the placed engines:

.. code-block:: text

    floorplan: channel u_engine0 to u_engine2 is 29.82 um
    floorplan: channel u_engine1 to u_engine3 is 29.82 um
    check_floorplan_top: 43 passed, 0 failed

The check was also run on a copy of the grid database with ``u_engine1``
turned to R0 and the history memory of bank 2 to R0, and it failed on
exactly those two items (see the trial route record for the lines).

Die too small for the first netlist
-----------------------------------

The first synthesis of the top (with the engine as a black box) had far
more logic than the requirements estimate:

.. code-block:: text

    floorplan: 96764 cells without synthesis buffers
    floorplan: 12016 flops after scan replacement, cell area 1543964 um2
    [INFO IFP-0104] Effective utilization:                0.999

On the 2,570 x 1,606 um die, the cells would have filled the free core
completely. The filterbanks make up most of it: each analysis is
336,595 um2 and the synthesis 322,580 um2 when synthesized alone. The
engine's own floorplan gave a side of 1,077.6 um at 58% utilization
instead of 645 um:

.. code-block:: text

    floorplan: cell area 662780 um2 at 58% gives a core side of 1069.0 um and a die side of 1077.6 um

The strips were resized from their units' cells (north 180 um, south
360 um), the bank stack was centred on the engine channel with a centre
band of 240 um, and the die follows from the engine side at 1.6:1. The
derivation is in the floorplan document.

==========================  ====================  ====================
Figure                      Start                 After
==========================  ====================  ====================
engine side, um             645.12 (plan)         1,077.60
die, um                     2,570.40 x 1,606.50   4,469.76 x 2,793.42
die area, mm2               4.13                  12.49
north and south strip, um   110 and 110           180 and 360
spine, um                   1,199.84 x 1,320.24   2,234.24 x 2,185.02
centre band, um             234.92                240
free core for cells, um2    about 1,550,000       about 6,600,000
==========================  ====================  ====================

Not checked here: the engine abstract itself (the placeholder has the
engine's outline and pin edge, not its final pin order or timing), and the
cell count of the RTL, which is still changing.
