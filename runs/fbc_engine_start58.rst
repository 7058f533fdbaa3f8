Engine at 58%
=============

The specification starts the engine at 58% utilization. The first full pass
held its die at 1,343.04 um, which the floorplan stage reported as a start of
45.5%, and its routed engine has a die area of 1.80 mm2 against the goal of
1.55 mm2. The floorplan check now holds the start to 58% whatever the setup
asks for. On the first pass's floorplan it fails as it should:

.. code-block:: text

    check_floorplan: FAIL starting utilization 0.455, specified 0.58
    check_floorplan: FAIL 97 of 97 sg13g2_slgcp_1 gates have SCE tied or driven from elsewhere

(The second line is the clock-gate test enable, which synthesis now joins to
``scan_en``.)

All attempts below start from the synthesized engine of commit 52a4cb6
(48,536 cells without buffers, 810,068 um2 after scan), which gives a core
side of 1,183.1 um and a die of 1,191.84 um (1.42 mm2). Each was built from
the floorplan through global route in its own worktree and judged there on
the stage reports, the router's usage by layer, the congestion map
(``scripts/congestion_map.tcl`` under ``openroad -gui`` offscreen, drawn by
``flow/fbc_top/pictures.py congestion``) and the clock slew at the register
clock pins at the typical corner on global-route parasitics.

Attempts
--------

* A0: 58%, ``place_density`` 0.64, the padded patch of the first pass
  dropped (its coordinates belonged to the larger die), everything else as in
  the first pass (signals on Metal2 to Metal4, pins over 600 um of the east
  edge).
* A1: A0 with signals on Metal1 as well (adjustment 0.3), pins over 900 um,
  and clock wires over 200 um buffered after the tree.
* B: A0 with clock wires over 200 um buffered and rebuffer chains removed
  after the tree and at global route as well as after placement.
* C: B with the cells in the band that A0's map showed at 90% and more
  (x 715 to 955 um, y 0 to 860 um) padded by one site a side.
* D: A0 with only that padding.
* E: A0 with only clock wires over 400 um buffered.

=========================  =======  =======  =======  =======  =======  =======
Figure                     A0       A1       B        C        D        E
=========================  =======  =======  =======  =======  =======  =======
setup WNS at place, ns     +0.002   +0.031   +0.002   +0.002   +0.002   +0.002
setup WNS after tree, ns   -0.006   -0.147   -0.103   -0.034   -0.004   0.000
setup WNS at grt, ns       -0.182   -0.848   -1.144   -0.439   -0.165   -0.223
setup TNS at grt, ns       -0.20    -1.24    -18.42   -2.42    -0.27    -0.29
hold WNS at grt, ns        +0.096   +0.089   -0.009   +0.070   +0.084   +0.094
utilization at grt         0.709    0.714    0.720    0.719    0.711    0.706
Metal2 / Metal3 used       70 / 61  67 / 59                    71 / 62
routing cells over 90%     4,520    6,671                       4,534    4,397
clock slew, typ, worst ps  164.5    92.9                        154.5    116.5
pins over 150 ps, typ      6        0                           4        0
=========================  =======  =======  =======  =======  =======  =======

None overflowed at global route. Blank cells were not measured.

What each showed
----------------

A0's map has one vertical band
at 90 to 100% from the south edge up to about 860 um, between x = 715 and
955 um, and a block in the south-west corner. Metal4 carries only 29% of its
tracks, so the band is the vertical demand that the router keeps on Metal2. E's map
(``runs/fbc_engine_start58_congestion.png``, blue empty, green half, yellow
90%, red over capacity) shows the same band.

Metal1 (A1) added 19,622 tracks of resource against 431,800 on Metal3, since
the rails and cell pins block most of it, and took 8,763 of them. It lowered
the use of Metal2 and Metal3 by 3 points but raised the routing cells over
90% from 4,520 to 6,671, so signals stay on Metal2 to Metal4. A1's worst path
at global route was a chain of 41 rebuffer cells (0.85 ns late).

Removing rebuffer chains after the tree and at global route (B) made things
worse: at global route it took out 25 buffers, and the repair after it left a
nand2_2 driving 0.332 pF at 1.62 ns of slew on the worst path. The clock
buffers on wires over 200 um moved that path's launch register to 3.81 ns
against a capture at 3.09 ns. Chain removal stays after placement only.

Padding the band by one site (D) left the band as it was (4,534 cells over
90%) and changed timing by less than 0.02 ns, so the band comes from the wires,
not from the cell density, and padding is not taken.

Buffering clock wires over 400 um (E) brought every register clock pin under
150 ps at the typical corner (116.5 ps worst), where A0 left six pins at up to
164.5 ps, for 0.04 ns of setup at global route. The first pass's routed
engine read 207.8 ps at sign-off on such leaves (gated branches whose eight
registers lie up to 650 um apart).

Chosen
------

E goes on: it has no overflow, setup within 0.23 ns at global route on three
endpoints, and the clock slew fixed in the tree. A0 went to detailed routing
first and was stopped in its first pass once E had shown the slew fix.

Clock insertion
---------------

The budget for the engine's tree is 2.4 ns from its clock pin to its
registers at the slow corner. On E's global route (slow corner, late
arrival, 6,975 registers) the registers sat 2.715 to 3.561 ns behind the
pin, mean 3.174 ns. The clock path of a late register shows why:

.. code-block:: text

     2    0.04    0.04    0.16    0.65 ^ clkbuf_0_clk/X (sg13g2_buf_16)
     1    0.05    0.06    0.13    0.78 ^ clkbuf_1_1_0_clk/X (sg13g2_buf_8)
     2    0.04    0.05    0.15    0.93 ^ clkbuf_1_1_1_clk/X (sg13g2_buf_8)
     ...
     1    0.02    0.14    0.23    1.83 ^ _100044_/GCLK (sg13g2_slgcp_1)
     2    0.04    0.04    0.16    1.99 ^ clkbuf_0__046723_/X (sg13g2_buf_16)
     ...
     5    0.03    0.07    0.19    3.19 ^ clkbuf_leaf_32__046723_/X (sg13g2_buf_4)

Two trees run in series: the root tree reaches the 97 inferred clock gates
across the die, and each gate's own tree spans its registers. With
``-distance_between_buffers`` at 100 um, every level of both trees took two
buffers. E with the branches buffered every 250 and 400 um:

==========================  ==========  ==========  ==========
Figure                      100 um (E)  250 um      400 um
==========================  ==========  ==========  ==========
insertion min, ns           2.715       2.183       1.955
insertion mean, ns          3.174       2.521       2.349
insertion max, ns           3.561       2.751       2.687
setup WNS at grt, ns        -0.223      +0.011      -0.825
hold WNS at grt, ns         +0.094      +0.098      +0.084
clock slew, typ, worst ps   116.5       116.1
utilization at grt          0.706       0.697       0.697
==========================  ==========  ==========  ==========

250 um is taken. Its latest registers stay 0.35 ns over the budget, behind
the two trees in series (root tree to 1.62 ns at the gate's leaf, the gate at
1.86 ns, its own tree to 2.75 ns); only moving the gates towards the root or
cloning them at the leaves would take a level out. At 400 um the worst path
(into ``bank_req_wdata[53]``) lost 0.83 ns.

The engine with E's settings and 250 um went to detailed routing at 8
threads; the build repeated the worktree's figures exactly.

Detailed routing
----------------

The engine with E's settings and 250 um went to detailed routing at 8
threads. The router's violation count after each pass (``DRT-0199``):

.. code-block:: text

    55363 39756 37384 18338 14674 12340 11119 10555 9648

Against the first pass's engine (start 45.5%, 40,077 after the first pass and
4,384 after the fourth), the count after the fourth pass was four times
higher and fell by about 9% a pass after it. At that rate the 24 passes of
the stage would have ended with about 2,000 violations, which the
``route_eco`` stage can't take, so the run was stopped after nine passes
(about 10 minutes a pass). The violations after the ninth pass lie on all
three signal layers:

.. code-block:: text

    Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4
    Cut Spacing          0      1      0      0      0
    Metal Spacing     1909      0    307      0     51
    Short             4235      1   2170      1    973

Metal3, the only horizontal signal layer, holds 1.9 m of the 3.9 m of wire
(Metal2 1.15 m, Metal4 0.85 m after the sixth pass). Where the shorts lie on
the die was not mapped.

The next attempt opened Metal1 to signals (adjustment 0.3) on the same setup.
At global route it read -0.060 ns setup (TNS -0.14 ns) and +0.050 ns hold at
a utilization of 0.698, and detailed routing at 8 threads gave:

==========  ===================  ==================
Pass        Metal2 to Metal4     Metal1 to Metal4
==========  ===================  ==================
1           55,363               53,468
2           39,756               34,618
3           37,384               32,700
4           18,338               12,542
==========  ===================  ==================

Metal1 takes a third off the count after the fourth pass, so the setup now
opens it. That route had 9,123 violations after its fifth pass when it was
stopped.

Metal2 held back at 55%
-----------------------

After four passes both detailed routes still had most of their shorts on
Metal2, while global routing had left Metal4 at 29 to 40% of its tracks.
Holding more of Metal2 back at global route moves vertical demand to Metal4
before the detailed router sees it. On the first pass's engine, half of
Metal2 held back had cut the count after ten passes from 4,226 to 1,535
(record "Engine parasitic estimates against extraction"). Two settings were routed globally from the same
tree-stage database (Metal1 open, 250 um between tree buffers, 6 threads):

=========================  ==========  ==========  ==========
Figure                     40%         55%         65%
=========================  ==========  ==========  ==========
overflow                   0           0           0
Metal2 demand, tracks                  115,224     99,164
Metal4 demand, tracks                  141,457     157,676
setup WNS at grt, ns       -0.060      -0.009      -0.199
setup TNS at grt, ns       -0.14       -0.01       -0.81
hold WNS at grt, ns        +0.050      +0.099      +0.052
detailed route, pass 1     53,468      41,435      39,990
=========================  ==========  ==========  ==========

55% is taken. ``make BLOCK=fbc_engine THREADS=8 route`` rebuilt the engine
from synthesis with it (the build repeated the trial's global route
exactly) and routed it in 24 passes and 2 hours 52 minutes:

.. code-block:: text

    41435 21480 20242 7405 4955 3675 3093 2704 2242 1923 1156 893
    730 654 518 398 357 850 340 232 124 106 85 74 44

The stage bound of 24 passes ended it with 44 violations, which the
``route_eco`` stage takes up. The 65% trial was stopped after its first
pass, since its count was within 4% of the 55% run's and its setup at
global route 0.19 ns worse.

The 44 violations lie in two places, 34 shorts and 10 spacing errors on
Metal2 at pin level: about (912, 357) um and (765, 234) um, with a few
others near (931, 523) and (974, 194) um. The ``route_eco`` stage takes the
wires of the 38 nets they name off and routes them again with every other
wire kept. Here its count rose to 657 in the first pass and stayed near 220
(657 260 302 259 228 228 228 223 220 after nine passes of 2 to 5 minutes),
so it was stopped: it would have ended above the 44 it started from.

A trial of the same stage in a scratch worktree (not committed) freed every
net of each cell within 3 um of a violation as well, 290 nets in all, so
that the router can move the neighbours' wires too. Its count, from
6_route.odb of this run at 8 threads:

.. code-block:: text

    3843 1658 1456 1235 1082 787 745 681 619 584

It falls by 5 to 10% a pass after the sixth, at about 5 minutes a pass, and was still running when this was recorded. The engine at 58% therefore
has no clean route, no antenna, eco or finish stage, and no views from a
routed database yet. The top below it runs on the planning views.

Routing on from the routed database
-----------------------------------

The stopped route_eco stage took the wires of the named nets off. Routing on
from ``6_route.odb`` with every wire kept instead starts the router's passes
at the 44 violations left. ``make BLOCK=fbc_engine THREADS=8 route_eco``
ran it at 8 threads (commit 8d95f09):

.. code-block:: text

    pass   0   1   2   3   4   5   6   7   8   9  10  11
    left  44  44  44  43  43  33  30  13  13  13  12  12

Passes 5, 7 and 9 are the router's passes over its stubborn places, about
40 minutes each; the others take a minute or two. Twelve violations were
still left after pass 11, with about a dozen passes to go at that pace,
so the run was stopped at 14:12 and its database was not saved. The stage
now routes on for at most 8 passes (route_eco_end_iteration), which on this
run would have ended at 13 after about 1 hour 35 minutes, and no longer
reroutes the named nets.

A second scratch trial (not committed) spread the cells within 2 um of each
violation: it padded those 72 cells by a site on each side, legalized, and
took the wires off the 235 nets of the 88 cells that moved. The router's
first pass had reached 17,018 violations at 40% of the die, so it was
stopped. On this engine a reroute of a few hundred nets through the crowded
places starts far above where detailed routing ended.

Padding at the last violations
------------------------------

The first pass's engine routed clean once the cells at its shorts were
padded at placement (record "Engine routing with padded cells"). A trial in
a scratch worktree pads by one site a side every cell that the first
placement put within 20 um of the four places above
(``place_padding_regions``, not committed), and was rebuilt from synthesis
with ``make BLOCK=fbc_engine THREADS=6 route``:

.. code-block:: text

    place: region (892 337 932 377) cell density 0.689 at the first placement, 31 cells padded by 1 sites a side
    place: region (745 214 785 254) cell density 0.587 at the first placement, 30 cells padded by 1 sites a side
    place: region (911 503 951 543) cell density 0.661 at the first placement, 63 cells padded by 1 sites a side
    place: region (954 174 994 214) cell density 0.618 at the first placement, 57 cells padded by 1 sites a side
    place: region (892 337 932 377) cell density 0.593 placed
    place: region (745 214 785 254) cell density 0.434 placed
    place: region (911 503 951 543) cell density 0.593 placed
    place: region (954 174 994 214) cell density 0.493 placed

Its global route read +0.016 ns setup and +0.049 ns hold (against -0.009
and +0.099 ns unpadded), utilization 0.699. Detailed routing ran its 24
passes in 3 hours 8 minutes at 6 threads:

.. code-block:: text

    41074 21013 20543 7592 5080 3765 2854 2298 2112 1799 1091 730
    541 389 316 276 253 520 137 101 68 63 63 61 53

It ended at 53 violations, against 44 unpadded. They lie near (990 to 999,
160 to 200) um, (890 to 909, 330 to 370) um, the latter inside a padded
region, and (760, 430) um: the padding moved the crowding within the same
stretch of logic west of the pins (x = 750 to 1,000 um) rather than
removing it. The padding was therefore not committed. The first pass's
engine routed clean once a whole 280 by 480 um region there was padded
(record "Engine routing with padded cells"); that, or a wider pin span, is
the next attempt at 58%.


Padding the region behind the pins, and the wider pin span
----------------------------------------------------------

Two builds from synthesis, side by side, padded by one site a side every
cell that the first placement put in the region x = 730 to 1,020 um,
y = 120 to 580 um (``place_padding_regions``), which holds every place
where the routes above ended with violations:

* P1, in the main build at 8 threads: the padding alone, pins as before
  (277 pins over 580 um of the east edge, pitch 2.1 um).
* P2, in a scratch build at 6 threads: the padding, and the pins spread
  over 1,047 um (``pin_span`` 1,100 um: pitch 3.78 um, from 6.3 to
  1,049.6 um).

.. code-block:: text

    P1  place: region (730 120 1020 580) cell density 0.625 at the first placement, 4124 cells padded by 1 sites a side
    P1  place: region (730 120 1020 580) cell density 0.565 placed
    P2  place: region (730 120 1020 580) cell density 0.625 at the first placement, 4124 cells padded by 1 sites a side
    P2  place: region (730 120 1020 580) cell density 0.650 placed

With the pins spread, the timing-driven placement pulled more logic into
the region than the padding took out of it.

=========================  ============  ============  ============
Figure                     unpadded      P1            P2
=========================  ============  ============  ============
setup WNS at grt, ns       -0.009        -0.307        -0.212
setup TNS at grt, ns       -0.01         -0.44         -1.61
hold WNS at grt, ns        +0.099        +0.012        +0.075
utilization at grt         0.698         0.698         0.695
detailed route, pass 0     41,435        41,370        38,278
pass 1                     21,480        20,514        18,469
pass 2                     20,242        20,471        16,627
pass 3                     7,405         7,461         5,078
=========================  ============  ============  ============

P1's worst path at global route is one endpoint (``gram_a_q[26]``,
-0.31 ns); the next is -0.04 ns. P1's route followed the unpadded run's
counts within 5% for four passes, so it was stopped after its fourth pass
in favour of P2, which was 31% lower there. (P2's make was stopped with it,
since both were started from one shell and shared its process group; P2
was started again from its global route at the same 6 threads and repeated
its first four counts exactly.)

P2's detailed route ran its 24 passes in about 2 hours 25 minutes at 6
threads (``make BLOCK=fbc_engine THREADS=6 route``):

.. code-block:: text

    38278 18469 16627 5078 3104 2212 1587 1010 888 670 471 305
    276 224 186 160 156 301 173 148 74 31 20 20 20

It ended at 20 violations against 44 unpadded, all but two of them Metal2
shorts at pin level, in four places: about (372 to 375, 573) um,
(524 to 528, 374 to 392) um, (311 to 322, 307 to 318) um and (378, 467) um.
None lies in the padded region behind the old pins. The route stage's own
figures, without parasitics, are +1.219 ns setup and -0.099 ns hold.

P2's global-route congestion map (``scripts/congestion_map.tcl``:
6,840 of 27,225 routing cells over 90%, none over capacity; picture
``runs/fbc_engine_pins1100_congestion.png``, drawn by
``flow/fbc_top/pictures.py congestion``, north up) shows the
crowding no longer behind the pins but west of the die's centre, from
about x = 270 to 540 um and y = 70 to 740 um. That area holds 1,461 of the
2,304 cells of the weight registers (``w_reg``), by a count of the
instances whose origin lies there, and the violations above lie in it.
The pins over 1,100 um are taken (commit with this section); the padding
of the old region stays in the setup, since no build has the wider pins
without it, and the next attempt pads the area of the weight registers.

The weight registers padded
---------------------------

P3 repeats P2 with the padding moved to the area of P2's violations,
x = 280 to 580 um, y = 260 to 620 um, in a scratch build at 8 threads, up
to global route:

.. code-block:: text

    place: region (280 260 580 620) cell density 0.574 at the first placement, 3947 cells padded by 1 sites a side
    place: region (280 260 580 620) cell density 0.580 placed

Global route read -0.267 ns setup (TNS -3.25 ns, the worst endpoints in
``u_cmac.partial``) and +0.098 ns hold at a utilization of 0.695, with no
overflow. Its congestion map (6,854 routing cells over 90%, picture
``runs/fbc_engine_wreg_padded_congestion.png``) is P2's: the padding changes
the spacing of the cells' pins, which only the detailed router sees, and not
the wires that global routing counts, as attempt D above showed too. P3 has
not been routed; its global route waits in its scratch build.

Routing on from P2, and padding at the last violations
------------------------------------------------------

``make BLOCK=fbc_engine THREADS=6 route_eco`` on P2's routed database
(commit ceec734) routed on with every wire kept for the stage's 8 passes:

.. code-block:: text

    route_eco: detailed routing left 20 violations on 21 nets
    passes: 20 20 20 20 16 16 15 15 15
    route_eco: routing on with every wire kept left 15 violations

It took 1 h 34 min. The passes that start over the whole die (0 to 3 and
the guide passes) take under a minute each; the three passes over the
stubborn places took 28 to 31 minutes each. The 15 left are shorts at pin
level, 11 on Metal2, 2 on Metal3 and 1 on Metal4, and one Metal2 spacing,
in two places: x = 311 to 322 um, y = 307 to 318 um, and x = 523 to
529 um, y = 372 to 392 um. The cells there are not crowded: a query of
the routed database found 14 and 16 logic cells within 6 um of the two
places, each beside a buf_16 of the clock tree. What is crowded is the
wiring across the area of the weight registers, which the congestion map
above shows.

A stage that spread the cells at such places was tried (commit 59762e0,
``flow/stages/route_fix.tcl``): it gave the standard cells within 1 um of
each violation one site of padding a side, legalized, and rerouted the
nets of the cells that moved with every other wire kept.

.. code-block:: text

    on route_eco's database, 6 threads: 17 cells padded, 34 moved
    passes: 1389 789 739 592 482 477 476 455 445   (stopped)
    on P2's 6_route, 3 threads: 25 cells padded, 48 moved
    passes: 1900 880 773 522 449 286               (stopped)

A moved cell lands under wires of other nets, which the router then has to
move too, so the stage made far more violations than it could clear. It
was reverted (commit c208371), and the antenna stage reads route_eco's
database again.

P3's detailed route (the weight registers padded, scratch build, 6
threads) ran beside these:

.. code-block:: text

    37734 18571 17686 6316 3557 2740 2108 1696 1456 1261 867 573 523 366
    353 251 208 321 167 122 103 85 68 68 61
    route: detailed routing left 61 violations

It stayed behind P2 from the fourth pass on (P2: 5078 3104 2212 ... 20)
and ended at 61 against P2's 20, in about 3 h 25 min beside the other
runs, so padding the weight registers does not help the detailed router
either. P3 stays uncommitted.

The stages after route_eco
--------------------------

The antenna stage on route_eco's database found 39 nets over the ratio and
left them, since its rounds do not run while routing violations are left.
The eco stage then timed the extracted wires at -0.043 ns setup and
+0.048 ns hold, delayed three clock gates for port skew (_099955_,
_100044_, _100045_, which put setup at +0.035 ns), and found no path for
the setup or hold passes. The reroute of the 29 nets of those edits (three
clock buffers and the grown pin of ``bank_rsp_valid``) went:

.. code-block:: text

    3662 1374 1148 639 578   (a bound of 4 passes, commit 8dd3ae6)

A rerouted clock net crosses the crowded area, and the router needs about
seven passes to settle such a reroute; on a die that routing left with
violations, its later passes run over the stubborn places at about 30
minutes each. So the bound was dropped again (commit 90bd1ad), and the
engine with its pins over 1,047 um has no eco, finish or sign-off stage
this time. Its timing on extracted wires is within 0.05 ns of met before
any repair, so the open item is routing: the wiring over the weight
registers.

The placer's routability target lowered
---------------------------------------

P2's timing-driven placement ended its routability passes once the
placer's weighted congestion estimate fell under its default target of
1.01 (1.0077), while global routing then had the weight registers' area
crowded. Two scratch builds repeated P2 from its floorplan at 8 threads
with the target lowered to 0.95, so that the placer keeps inflating the
cells of the crowded area:

* P4a, with the placer's congestion taken from the global router
  (``-routability_use_grt``): the estimate went no lower than 1.0029, the
  placer kept that iteration, and OpenROAD then stopped with signal 8 in
  ``dpl::Opendp::pointOffMacro`` under the place stage's next
  ``insert_buffer``. Not pursued.
* P4b, with the placer's own estimate: it ended at 0.990 without reaching
  the target. Placement +0.059 ns setup; tree -0.040 ns / +0.100 ns; global
  route -0.062 ns setup (TNS -0.10 ns) and +0.097 ns hold, against P2's
  -0.212 ns (TNS -1.61 ns) and +0.075 ns. Its congestion map
  (``scripts/congestion_map.tcl``) has 6,674 of 27,225 routing cells over
  90%, none over capacity, against P2's 6,840, and 2,612 against 2,658 of
  the 3,441 cells in the weight registers' area (x = 270 to 540 um,
  y = 70 to 740 um).

So the crowding over the weight registers hardly moves. P4b's timing at
global route is better, but it was not routed and is not committed; a
detailed route would show whether its 2% fewer crowded cells matter.

The tree's root buffer
----------------------

The shorts that the detailed routes left were read again against the cells
around them. Around the two places of route_eco's 15 (x = 305 to 330 um,
y = 300 to 322 um and x = 518 to 535 um, y = 368 to 396 um) stand 34 cells
each, and among them two and four clock buffers of 12 um width
(``sg13g2_buf_16``): ``clkbuf_3_0__f_clk`` and ``delaybuf_33_clk`` in the
first, ``clkbuf_4_0__f__046689_``, ``clkbuf_4_1__f__046689_`` and
``clkbuf_4_13__f__046702_`` (with a buf_8 of the same tree) in the second.
The engine had 1,150 buf_16: 944 named ``clkbuf_L_N__f_*``, 99 tree roots
``clkbuf_0_*``, 55 ``delaybuf_*`` and 51 from repair. The clock setup
(flow/fbc_engine/clock.tcl) lists buf_4 and buf_8 for the tree and buf_16
as root buffer only, but a probe that ran the stage's
``clock_tree_synthesis`` on P2's placement and counted the cells after it
showed that the tree builder takes the root buffer for the last H-tree
level above the sink buffers (each drives 5 or 6 of them) and for its
delay buffers too; ``-tree_buf sg13g2_buf_8`` changed nothing (same
cells, same area), and ``-root_buf sg13g2_buf_8`` turned all 1,099 into
buf_8.

A count of buf_16 within 8 um above or below and 14 um beside each
violation (a box of 448 um2, in which 0.363 buf_16 stand on average over
the die):

==========================  ==========  ====================  ==============
Database                    violations  with a buf_16 in box  mean in box
==========================  ==========  ====================  ==============
P2 6_route                  20          14                    0.80
P2 6_route_eco              15          14                    1.13
P3 6_route (padded w_reg)   61          41                    1.97
==========================  ==========  ====================  ==============

So the shorts gather at the big clock buffers, two to five times as often
as at random. The tree stage took buf_8 as root buffer in commit
d3c604b, and run engine58_rb8 repeats P2 from its placement (same 4_place,
8 threads):

==========================  ================  ================
Figure                      P2                engine58_rb8
==========================  ================  ================
tree stage setup / hold     -0.026 / +0.099   -0.101 / +0.099
global route setup, ns      -0.212            -0.259
global route TNS, ns        -1.61             -1.87
global route hold, ns       +0.075            +0.094
cell area at grt, um2       970,034           948,498
utilization at grt          0.695             0.680
cells over 90%, whole die   6,840             6,590
over 90%, w_reg area        2,696 of 3,534    2,663 of 3,534
insertion slow, min         2.258             2.261
insertion slow, mean        2.553             2.616
insertion slow, max         2.805             2.935
clock pin slew, typ, max    114.3 ps          145.4 ps
clock pin slew, slow, max   159.3 ps          197.5 ps
==========================  ================  ================

The insertion and slew figures come from a probe on each 5_grt database
that routes it globally again and reads the late arrival and slew at all
6,975 register clock pins with one corner loaded; they are estimates on
the global route. The w_reg area here is x = 270 to 540 um, y = 70 to
740 um, counted by routing-cell centre (3,534 cells; the count above in
"The placer's routability target lowered" took 3,441 cells of the same
area by another edge rule). The congestion map hardly moves, since the
buf_8 take the same routes; what changes is 21,500 um2 less cell area, and
5.76 um less width at each of the 1,099 places where a big buffer stood
among the registers' pins. The weaker level buffers cost 0.063 ns of mean
insertion and 0.13 ns at the latest register, and bring the worst clock
pin at the typical corner to 145.4 ps, 4.6 ps under the limit, so the
routed slew must be read again at sign-off.

Detailed routing of engine58_rb8 (8 threads, about 3 h 20 min beside the
top's runs):

.. code-block:: text

    37493 18256 16734 5409 3269 2275 1725 1489 1197 986 721 515 353 296
    193 180 178 653 284 131 112 112 112 112 95
    route: detailed routing left 95 violations

It followed P2 within 10% for the first seven passes and then fell behind
(P2: ... 1010 888 670 471 305 276 224 186 160 156 301 173 148 74 31 20 20
20), and ended at 95 against P2's 20: 64 shorts and 31 spacing errors, 55
on Metal2, 29 on Metal3, 10 on Metal4. 86 of them lie in x = 300 to
350 um, y = 300 to 400 um, the place of the first of route_eco's two
clusters on P2, where no buf_16 stands any more. So the big buffers mark
the crowded place but do not make it: the weight registers' wiring there
is the cause, whatever cells sit among it. The root buffer is buf_16
again (commit 52d425e), so that P2's build stays the engine's best
(15 after route_eco). The comment in flow/fbc_engine/clock.tcl that says
"buf_16 stays at the root" is wrong in the way shown above; it is left as
it is, since any change to that file rebuilds the engine from its tree
stage, and is to be corrected with the next change that rebuilds the
engine anyway.

The top was rebuilt from placement on engine58_rb8's planning views in
the meantime (run top58_rb8_antenna, 6 threads; the LEF was byte for byte
P2's, so its floorplan and grid stood): placement -0.320 ns / -0.507 ns,
tree -1.146 ns / +0.079 ns with the engine pins at 1.797 ns and 11,283 of
12,078 sinks within 0.25 ns of the target, global route -0.313 ns (TNS
-8.69 ns) / -0.193 ns, detailed route clean (26912 3251 1855 6 2 2 0), no
antenna net over the ratio. It is not taken on, since its engine is not.
