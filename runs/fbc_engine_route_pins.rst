Engine routing with the wider pin span
======================================

The engine's first detailed route (record "Engine full pass on the
restructured RTL") still had 100 violations after 41 iterations and three
hours, mostly Metal2 shorts and spacing and Metal3 shorts. Its global route
had needed the Metal3 adjustment at 0.05 to pass at all, and its
congestion report placed every overflow of the first attempt within 250 um
of the east edge, beside the pins:

.. code-block:: text

    violation type: Horizontal congestion
        comment: capacity:14 usage:15 overflow:1
        bbox = (1144.8000, 288.0000) - (1152.0000, 295.2000) on Layer -

The 277 pins were packed 0.84 um apart into the 238 um nearest the south
corner, so every wire to them ran on Metal3, the only horizontal signal
layer, in a strip of that height.

Runs
----

All runs use the engine RTL of commit c4c516c and the die held at
1,343.04 um.

1. Pins spread over 600 um (2.1 um apart, 6.3 to 585.9 um), placement
   density 0.68, global-route adjustments of 0.65 on Metal2, 0.15 on Metal3
   and 0.15 on Metal4: global routing stopped with congestion (GRT-0116) and
   the router's own hint, "Try reduce the layer adjustment from 15.000001%
   to 5%". The 158 congested cells (110 horizontal, 48 vertical) still lay
   east of x = 800 um, where the placer had packed the logic that the pins
   feed at its target density.
2. Pins over 600 um, placement density 0.60, adjustments 0.5, 0.05 and 0.15:
   global routing passed in 3 minutes with no overflow.
3. As 2 with Metal1 open to signals (adjustment 0.5): the router put only
   47 mm of the 3.96 m of wire on Metal1, and detailed routing began with
   41,021 violations against 39,470, so the variant was dropped.
4. As 2 with Metal3 at 0.10: global routing passed, with setup at -0.709 ns
   against -0.238 ns. With Metal3 at 0.15 it overflowed again.

Run 2 was kept.

.. code-block:: text

    place: setup_wns_ns 0.120
    place: utilization 0.491
    cts: setup_wns_ns -0.002
    cts: hold_wns_ns 0.029
    cts: utilization 0.570
    grt: setup_wns_ns -0.238
    grt: setup_tns_ns -0.73
    grt: hold_wns_ns 0.027
    grt: utilization 0.572

==========================  ==========  ==========  ==============
Figure                      Placement   Tree        Global route
==========================  ==========  ==========  ==============
setup WNS, ns (slow)        +0.120      -0.002      -0.238
setup TNS, ns (slow)        0.00        -0.00       -0.73
hold WNS, ns                +0.087      +0.029      +0.027
utilization                 0.491       0.570       0.572
==========================  ==========  ==========  ==============

Detailed routing
----------------

The detailed router starts from run 2's guides with the same number of
violations as before, since Metal3 still carries half the wire:

.. code-block:: text

    Total wire length on LAYER Metal2 = 1139483 um.
    Total wire length on LAYER Metal3 = 1967302 um.
    Total wire length on LAYER Metal4 = 863923 um.

The stage ran with ``make route BLOCK=fbc_engine THREADS=9`` and the router
bounded at 24 optimization passes. Violations at the end of each pass, from
the router's own log:

.. code-block:: text

    39470 21985 21758 8726 5890 4419 3730 3245 2688 2265
    1535 1062 933 721 639 609 564 1377 619 443
    259 217 184 184 138

The route took 2 hours 4 minutes. The 138 violations left are 77 Metal2
shorts, 35 Metal2 spacing, 15 Metal4 shorts and 11 Metal3 shorts, and 115 of
them lie in one patch between x = 800 and 1,000 um and y = 200 and 600 um,
west of the pins. ``check_antennas`` found 70 nets and 72 pins over the
antenna ratio. The stage's own figures (estimated parasitics, not extracted)
were:

.. code-block:: text

    route: setup_wns_ns 0.795
    route: setup_tns_ns 0.00
    route: hold_wns_ns -0.066
    route: utilization 0.572

The database was not saved. The stage script had been edited while the run
was going (a default for the pass bound), and OpenROAD reads a script as it
goes, so after ``report_stage`` it read the last line from a shifted
offset and stopped (``Error: route.tcl, 21 invalid command name "le"``);
make then deleted the partial output. There is therefore still no routed
engine database, GDS, extraction, routed views or whole sign-off run. The
run repeats exactly at 9 threads and takes about two hours.

Next steps: spread or pad the cells in the patch above (a partial placement
blockage or cell padding there), which would leave a routed database with a
few violations for an ECO pass, and repair the antennas before the final
route.
