Engine first route attempt: global route congested
==================================================

This run took the engine RTL of the bench-passing design (TAPS 6, dynamic
least-slack pick) through placement, clock tree and global routing with
the setup repair bounded to two passes of the worst 2% of endpoints, since
the RTL misses by nanoseconds. It ran ``make route BLOCK=fbc_engine
THREADS=8`` on the die of 1,157.76 um sized at 58% from the synthesized
cell area.

.. code-block:: text

    floorplan: cell area 761975 um2 at 58% gives a core side of 1149.1 um and a die side of 1157.76 um
    place: setup_wns_ns -8.912
    place: utilization 0.715
    cts: setup_wns_ns -11.135
    cts: hold_wns_ns 0.024
    cts: buffers 21255
    cts: utilization 0.793
    [ERROR GRT-0116] Global routing finished with congestion.

The port and repair buffers, the clock tree and the hold buffers took the
utilization from 0.58 to 0.79. Routing has only Metal2 to Metal4 for
signals, with 50% of Metal2 held back for the cells' pin access, and the
router ended with 7,472 congested routing cells (4,565 horizontal, 2,907
vertical), spread over the block. The highest demand comes from the slot
context registers (``x_reg``) and the clock nets of their gates.

Fix for the next run: the core is sized at 48% of the synthesized cell
area, which leaves about 0.65 after the same growth, and the Metal2
adjustment is lowered from 0.65 to 0.5. The die grows from 1,157.76 um to
about 1,270 um, and the top's floorplan follows it.

==========================  ===============
Figure                      This run
==========================  ===============
setup WNS, ns (placement)   -8.912
setup TNS, ns (placement)   -6,509.31
setup WNS, ns (tree)        -11.135
hold WNS, ns (tree)         0.024
cells after the tree        74,420
utilization after the tree  0.793
congested routing cells     7,472
==========================  ===============

Not checked: detailed routing, extraction and sign-off did not run.

Second attempt at 48%
---------------------

The registered-pick RTL on the 1,343.04 um die (record "Engine placement
with the registered pick") went through the tree with the repair still
bounded, and global routing again stopped, now on a few cells:

.. code-block:: text

    cts: setup_wns_ns -0.101
    cts: hold_wns_ns 0.030
    cts: utilization 0.585
    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 6%
    [ERROR GRT-0116] Global routing finished with congestion.

All 49 congested routing cells are horizontal, each over by one track,
between 120 and 240 um from the east edge, along the columns of the Metal4
straps at 1,100 and 1,160 um. Metal3 is the only horizontal signal layer
of the engine, and it carries the 277 pins out of the east edge past the
strap vias. The Metal3 adjustment goes from 0.15 to 0.05 for the next run,
and the die is held at 1,343.04 um.
