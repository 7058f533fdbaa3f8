Engine placement density and pin span
=====================================

The routed engine of run 10g left 391 detailed-route violations, in a window
beside the pins and a column west of them, and its picture shows a band about
200 um wide along the west edge nearly empty: at a placement density of 0.60
and a utilization of 0.49 the placer packs the logic toward the east pins and
leaves the rest. Two variants of run 10g's setup were placed, built through
global route and routed for four detailed-route passes (``route_end_iteration``
3), each in its own worktree and build folder at 3 threads:

* V1: ``place_density`` 0.53, pins over 600 um of the east edge as before.
* V2: ``place_density`` 0.53, pins spread over 1,100 um.

The violation counts after each pass are the router's own lines
(``DRT-0199 Number of violations``); the figures at placement and global
route are the flow's stage reports, on estimated parasitics.

==========================  ==========  ==========  ==========
Figure                      run 10g     V1          V2
==========================  ==========  ==========  ==========
place_density               0.60        0.53        0.53
pin span, um                600         600         1,100
utilization after place     0.494       0.495       0.497
setup WNS at place, ns      +0.016      +0.025      -0.007
setup WNS at grt, ns        -0.169      -0.051      -0.061
setup TNS at grt, ns        -0.53       -0.06       -0.32
hold WNS at grt, ns         +0.095      +0.096      +0.075
violations after pass 1     45,738      40,077      41,757
violations after pass 2     29,811      23,721      24,327
violations after pass 3     27,515      20,966      22,239
violations after pass 4     10,760      4,384       5,770
==========================  ==========  ==========  ==========

V1 reaches after four passes what run 10g reached after eight (4,208), and
global route reads 0.12 ns better. Spreading the pins as well (V2) helps less
than the density alone, so the pins stay as they are, and the engine's setup
now takes ``place_density`` 0.53.

Full route of V1
----------------

``make BLOCK=fbc_engine THREADS=8 route``, then ``gds``, from synthesis with
the committed setup, in a separate worktree. The first four passes repeated the
trial's counts exactly at 8 threads.

.. code-block:: text

    40077 23721 20966 4384 2768 1685 1192 938 811 622 435 202 164
    113 80 47 47 47 17 17 17 6 6 6 6
    route: detailed routing left 6 violations
    route: antenna repair skipped, since detailed routing left 6 violations
    [INFO ANT-0002] Found 74 net violations.
    [INFO DRT-0267] cpu time = 06:39:43, elapsed time = 01:30:35

====================  ==============  ==============
Figure                run 10g         V1
====================  ==============  ==============
detailed route        2 h 59 min, 9   1 h 31 min, 8
                      threads         threads
violations left       391             6
antenna nets over     71              74
setup WNS, extracted  +0.170 ns       +0.079 ns
hold WNS, extracted   +0.062 ns       +0.065 ns
====================  ==============  ==============

The six violations were Metal2 shorts and spacing at x 868-871, y 353-385 um
and at x 993, y 514 um, on seven nets.

Routing ECO
-----------

The new stage ``route_eco`` (``make BLOCK=fbc_engine route_eco``) takes the
wires of those seven nets off the routed database and routes them again, with
every other wire kept. At 8 threads:

.. code-block:: text

    route_eco: detailed routing left 6 violations on 7 nets
    61 40 26 26 3 3 3 3 3 3 3 3 3 1 1 0   (passes 0 to 21; 7 to 9 and 12 to 14 skipped)
    route_eco: 0 violations left

Its detailed routing took about 25 minutes. A first version of the stage then ran the antenna rounds
that detailed routing had skipped: 74 nets over the ratio, 86 diodes, and the
round's reroute rose to 4,614 violations, then 709 and 513, when it was
stopped. The stage now leaves antenna repair out and reports the nets.
The stage as committed, run again at 6 threads from the same routed database,
ended the same way: 0 violations after pass 21, in 41 minutes, with 74 nets
over the antenna ratio reported (``ANT-0002``). Its finish stage
(``make BLOCK=fbc_engine gds``) read setup +0.079 ns and hold +0.065 ns on the
extraction, as before the ECO, and streamed the GDS out. What the engine still
needs before sign-off: antenna repair that does not reroute the whole block, and
then its views for the top.

``runs/fbc_engine_density_routed.png`` (``flow/stages/image.py`` on V1's
``6_final.def``): the logic now covers the die up to a strip along the west
edge in its south half.

.. image:: fbc_engine_density_routed.png

Antenna stage
-------------

The new stage ``antenna`` (``make BLOCK=fbc_engine THREADS=8 gds abstract``,
from V1's ``6_route_eco.odb``) repairs antennas with every placed cell locked,
so that ``repair_antennas`` puts its diodes into free sites beside the gates and
moves no cell under existing wires; it takes the wires of the nets that gained a
diode off and routes only those again. A trial on a copy of the database
confirmed that no locked cell moved (``0 locked cells moved``) and that the
reroute converged (1,908, 193, 118, 5, 3, 1, 1, 0 violations). The stage as
committed, at 8 threads, 24 minutes in all:

.. code-block:: text

    antenna: routing left 0 violations
    antenna: 74 nets over the ratio
    antenna: round 1 put in 86 cells, moved 0 placed cells, rerouting 74 nets
    antenna: round 1 left 0 routing violations and 3 nets over the ratio
    antenna: round 2 put in 3 cells, moved 0 placed cells, rerouting 3 nets
    antenna: round 2 left 0 routing violations and 1 nets over the ratio
    antenna: round 3 put in 1 cells, moved 0 placed cells, rerouting 1 nets
    antenna: round 3 left 0 routing violations and 1 nets over the ratio
    antenna: split a_norm\[0\]\[49\] at (633.6, 731.43) um for 4 pins beside eps_re\[0\]\[15\]$_DFF_P_/SCD
    antenna: splitting 1 nets put in 1 cells, moved 0 placed cells, rerouting 2 nets
    antenna: the splits left 0 routing violations and 0 nets over the ratio

The net that three rounds did not mend is a scan hop of 280 um: its Metal2 run
to the flop's SCD pin read a ratio of 252.31 against 200, and the three diodes
beside the flop joined the net only through Metal3 (required ratio 133,572 on
Metal3, 200 on Metal2). The stage now splits such a net with a buffer halfway
between driver and gate (``sg13g2_buf_2``, legalized with the other cells
locked), taking the gate and the diodes within 20 um of it to the new net.

====================  ===============  ==============
Figure                after route_eco  after antenna
====================  ===============  ==============
routing violations    0                0
antenna nets over     74               0
diodes / buffers      --               90 / 1
setup WNS, extracted  +0.079 ns        +0.085 ns
hold WNS, extracted   +0.065 ns        +0.062 ns
cell area             983,474 um2      983,973 um2
====================  ===============  ==============

The finish stage streamed the GDS (79,621,354 bytes) and the abstract stage
wrote the routed views, one corner a session; the LEF is byte-identical to the
one of run 10g, so the top's floorplan and routing stand with it.
