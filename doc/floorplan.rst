Floorplan of fbc_top
====================

``fbc_top`` is a 1.6:1 rectangle with the four engine partitions in its
quadrants and a north-south spine between them. The spine holds the eight
bank memories and, at mid-height, a centre band with the crossbar, the
scheduler and the configuration. The filterbanks follow their streams. A
north strip holds the RX ingress and the RX analysis with its delay line,
and a south strip holds the reference analysis, the synthesis and the
egress with their two delay lines. The layout follows the architecture
plan (section "Floorplan") and answers findings R4 and R5 of the design
review.

.. code-block:: text

    +------------------------------------------------------------------+
    | rx_* >  north strip: RX ingress, RX analysis, RX delay line       |
    +-------------+------------------------------------+---------------+
    | u_engine0 R0|  bank 0: coefficient / channel /   | u_engine1 MY  |
    |             |          history                   |               |
    |             |  bank 1                            |               |
    |       pins >|  centre band: crossbar, scheduler, |< pins         |
    +--- 30 um ---+  configuration, root gates         +---- 30 um ----+
    |       pins >|                                    |< pins         |
    |             |  bank 2                            |               |
    | u_engine2 MX|  bank 3                            | u_engine3 R180|
    +-------------+------------------------------------+---------------+
    | south strip: reference analysis, synthesis, egress, two delay    |
    | lines                                              < ref_*, out_*|
    +---------------------- clk, rst_n, scan_*, test_mode -------------+

The script ``flow/fbc_top/floorplan.tcl`` derives every size below from the
engine abstract and the memory views, finds the macros by their instance
path and master, and stops if a macro is missing or left unplaced. The
settings it uses are in ``flow/fbc_top/setup.tcl``.

Sizes
-----

The engine side comes from the engine abstract, and the strips are sized
from the cells of their own units. The planned size of the top is in the
specification ("Size and outlines"). Each unit synthesized alone gives the
split below (slow corner, before scan, which adds about 15 um2 a flop).

======================================  =============  ======  ======================
Unit                                    Area, um2      Flops   Region
======================================  =============  ======  ======================
``fbc_analysis`` (each of two)          336,595        2,774   north and south strip
``fbc_synthesis``                       322,580        2,872   south strip
``fbc_scheduler``                       104,324        1,369   centre band
crossbar, banks, configuration, rest    about 149,000          centre band and banks
======================================  =============  ======  ======================

A strip must leave its cells at most 60% of its free area after placement,
and placement adds about 15% of buffers and resized cells. The north strip
(RX analysis and ingress, about 390,000 um2 after scan) therefore needs
about 750,000 um2 free, and the south strip (reference analysis, synthesis,
egress, about 765,000 um2) about 1,470,000 um2. On the core of the first
pass, 4,429 um wide, that took strips of 180 um and 360 um, each with its
delay lines, and the outline keeps them. The planned core is about 4,950 um
wide, so a strip may be lowered where a placement shows that its own cells
fit.

The die follows the engine stack at 1.6:1. The heights add up from south to
north as follows, with engines of 1,245 um, the largest that the engine's
die-area limit of 1.55 mm2 allows:

======================================  ==========  ==========================================
Item                                    Height, um  Derivation
======================================  ==========  ==========================================
margin                                  20          rounded up to whole rows of 3.78 um
south strip                             360         reference analysis, synthesis, egress
gap                                     10          strip to engine
south engines                           1,245       engine side from its abstract, at most
channel between engine pairs            30          at most, less the track shift, see below
north engines                           1,245
gap                                     10          engine to strip
north strip                             180         RX ingress and analysis
margin                                  20
die                                     3,120       about, after rounding to rows
======================================  ==========  ==========================================

The die width is 1.6 times its height on the 0.48 um site grid, about
4,990 um, so the die is about 15.6 mm2. The top's sign-off holds it to at
most 15.7 mm2 with its die-area goal. Across the die, each side has a
margin of 20 um, an engine and a gap of 20 um to the spine, so with engines
of 1,245 um the spine is about 2,420 um wide and 2,520 um tall (two engines
and their channel). A smaller engine shrinks the die with it, at 1.6:1.

In the first pass the engine was sized at 48% and came out at 1,343.04 um,
and the die grew to 5,316.48 x 3,322.62 um (17.66 mm2, record "Top
floorplan: channel snapping and die size"). The top's 2.01 mm2 of cells
covered about a fifth of the area outside the engines (record "Third routed
top: engine with scan chains, memory pin buffers, planning views"), and the
strips held less than a quarter of their area, because the placer drew the
filterbanks towards the spine.

``place_macro`` snaps a macro so that its pins lie on the routing
tracks, which widened the engine channels to 30.24 um. The script then moves
each north engine down by whole Metal3 tracks until its channel is at most
30 um, which gave 29.82 um in the first pass and keeps the engine pins on
track.

Spine stack
-----------

Each bank pairs its coefficient memory (RM_IHPSG13_1P_64x64, 784.48 x
64.36 um, R0, pins facing south) with its history memory
(RM_IHPSG13_2P_256x32, 702.83 x 136.97 um, MX, pins facing north) across a
pin channel that holds the bank registers. The memories are centred in the
spine, and the stack is centred on the channel between the engine pairs,
where the engine pins are, to keep the crossbar wires short.

======================================  ==========
Item                                    Height, um
======================================  ==========
bank 0 (64.36 + 160 + 136.97)           361.33
gap                                     10
bank 1                                  361.33
centre band                             480
bank 2                                  361.33
gap                                     10
bank 3                                  361.33
stack                                   1,945.32
======================================  ==========

The centre band holds the crossbar, scheduler and configuration. The spine
leaves the rest of its height free at each end of the stack, next to the
strips (about 385 um in the first pass, about 290 um with engines of
1,245 um), and those areas take the filterbank cells that spill out of the
strips. The
script stops if the stack does not fit the spine.

The trial global route sized the pin channels and the band. With channels
of 80 um, a band of 360 um and a placement density of 0.55, the placer
gathered the spine's logic into a column about 550 um wide around the
memories, and the route overflowed 4,808 times in the band and at the ends
of the pin channels. Channels of 160 um, a band of 480 um and a density of
0.35, which spreads the logic over the spine, left 2 overflows (record "Top
floorplan for global routing"). On those channels and that band the
density is now 0.5: at 0.35 the filterbanks spread past the room on their
side of the bank stack, and nets between their cells went round the bank
memories; a trial global route at 0.5 had no overflow (record "Filterbanks
on their side of the bank stack").

Beside the 784.48 um coefficient memories the spine left 724.88 um on
each side in the first pass. The memories block Metal1 to Metal3, so the north-south bank
buses run on Metal2 and Metal4 next to them. A routing strip of 200 um on
each side of the stack, from the centre band to the end of the stack, is
kept free of cells by a soft blockage, so repair buffers may still go in.
At a pitch of 0.48 um, the two strips give 1,666 tracks on the two layers.
With the global-route adjustments of the flow (0.65 on Metal2 and 0.15 on
Metal4), 1,000 of them are left for the router, against about 600 bank bus
wires (R4). East-west wires cross the memories on Metal5.

Keep-outs
---------

======================================  ======================================================
Keep-out                                Purpose
======================================  ======================================================
halo of 5 um around every macro         rows are cut there, so no cell touches a macro edge
rows shorter than 20 um                 cut, because the legalizer cannot fit port buffers
                                        in the slivers between macros
hard blockage over each engine channel  the 29.82 um channels carry top wires only
soft blockage beside the bank memories  north-south routing strips of 200 um, from the centre
                                        band to the end of the stack, on both sides
======================================  ======================================================

Ports
-----

=====================================  ============  =========================  ======
Ports                                  Edge          Span                       Layer
=====================================  ============  =========================  ======
``rx_*``                               west          the north strip            Metal3
``ref_*``, ``out_*``                   east          the south strip            Metal3
``clk``                                south         the middle of the die      Metal4
``rst_n``, ``scan_*``, ``test_mode``   south         the spine's width          Metal4
=====================================  ============  =========================  ======

The RX delay line sits against the north edge with its pins facing south,
centred over the spine. The reference and synthesis delay lines sit side by
side against the south edge with their pins facing north, 20 um apart, the
synthesis line on the east side towards the output ports.

Power grid
----------

The top's grid has Metal1 rails under the cell rows, TopMetal1 straps
(north-south) and TopMetal2 straps (east-west), both 2.2 um wide at a pitch
of 75.6 um. Via stacks join the rails to TopMetal1 where they cross, and
TopMetal2 is the level's supply pin layer.

The memories bring their supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
upright on Metal4. A macro grid crosses them with Metal5 straps of 1.2 um at
a pitch of 10 um for each net, which puts a ``VDD`` strap over both the
periphery pins (``VDD!``, lower 39 um of the 64x64 memory) and the array pins
(``VDDARRAY!``, its upper 19 um). TopMetal1 joins the Metal5 straps from
above. The straps take a quarter of Metal5 over the memories, which leaves
the rest to the east-west signals.

The engines bring their supply pins as Metal5 straps. A second macro grid
joins them to the TopMetal1 straps that pass over the engines, with vias
only.

The IR-drop limit of 3% is shared out as 1.0% inside the engine and 2.0%
at the top.

Clock
-----

``clk`` enters at the middle of the south edge. A trunk runs up the spine
to the root gates of the engines (``u_gate_engine0`` to
``u_gate_engine3``), each placed beside its engine's ``clk`` pin at the
channel between the engine pairs. The root gates of the filterbanks sit in
the strips. The tree is held to the insertion budgets of the specification
("Clocking and scan"): at most 0.7 ns from the pin to an engine's root
gate, at most 2.4 ns inside the engine, and every top register within
0.25 ns of the mean arrival at the engine registers.

An engine's port registers see the clock after the root gate and the
engine's own tree. The top's tree takes that insertion from the engine's
routed, extracted timing view, gives the engines' branches the shortest path
it can build, and balances the top's registers, every gated branch
included, to the engines' mean arrival, about 3.1 ns at most. In the first
pass the engine clock pins were reached at about 2.9 ns, and every top
register was then delayed to about 5.4 ns through up to 23 ``buf_16``
stages to match the engines' own trees (records "Third routed top: engine
with scan chains, memory pin buffers, planning views" and "Top clock gates
moved to their registers (not adopted)"). With the derates of 5% on launch
and capture, every nanosecond of that insertion which two registers did not
share cost them about 0.1 ns of setup.

Each fine-grained gate is placed at the centroid of the registers it
clocks. In the first pass a gate 250 um from the root buffer of its branch
drove 0.18 pF at 1.16 ns of slew, and gated branches inside one filterbank
arrived up to 1.4 ns apart. You get the arrival at the register clock pins of each unit,
after the tree and after routing, from ``make clock-skew``.

Scan
----

The top has four chains through its own flops, on ``scan_in[11:8]`` and
``scan_out[11:8]``, and they are stitched by placement after global
placement like the engine's. The engine chains pass straight through
``scan_in[7:0]`` and ``scan_out[7:0]`` to the engine ports (bits 2e+1 and
2e for engine e).

Running the top
---------------

The top's stages run from the repository root through the main Makefile:

=========================  ==================================================================
Target                     Result
=========================  ==================================================================
``make top-synth``         ``build/synth/fbc_top.v``, the engines as black boxes
``make top-floorplan``     ``build/fbc_top/2_floorplan.odb``: die, macros, blockages, pins
``make top-pdn``           ``build/fbc_top/3_pdn.odb``: core grid and macro grids
``make top-place``         ``build/fbc_top/4_place.odb``: scan chains, placement, repair
``make top-global-route``  ``build/fbc_top/4_groute.odb`` and the congestion dump
``make top-check``         the floorplan check on the placed top
``make top-pictures``      ``runs/fbc_top_placed.png`` and ``runs/fbc_top_congestion.png``
``make top-early``         ``signoff run --early`` on the placed top
=========================  ==================================================================

The top needs the placed engine's abstract (``build/fbc_engine/abstract``).
Until it exists, ``flow/fbc_top/setup.tcl`` reads a placeholder view of the
same outline from ``build/fbc_top/placeholder``, which is made by hand and
never committed. Figures taken on the placeholder are estimates.

The placement stage stitches the top's four chains itself, because the
engine chains take bits 7 to 0, and it repairs only the worst 2% of the
setup endpoints in two passes. The global route runs in an offscreen GUI
session, because the congestion map is read from the router in the same
session, and it stops its overflow repair after 12 iterations.

Floorplan check
---------------

``scripts/check_floorplan_top.tcl`` reads the placed database and the
settings, prints one line for each rule and ends with the counts of passed
and failed rules. It exits with 1 when a rule fails.

=====================================  ==================================================
Rule                                   Limit
=====================================  ==================================================
die aspect                             1.6 within 0.01
engine quadrant and orientation        u_engine0 NW R0, u_engine1 NE MY, u_engine2 SW MX,
                                       u_engine3 SE R180
engine pins                            on the spine edge, within 600 um of the channel
channel between engine pairs           at most 30 um, and closed to cells
bank memories                          coefficient R0 above history MX, pin channel of at
                                       least 60 um, order 0 to 3 from north, in the spine
delay lines                            RX R0 in the north strip, reference and synthesis
                                       MX in the south strip
centre band                            at least 150 um tall
keep-outs                              no cell in a hard blockage or a macro halo
routing strips                         at most 10% of their area under cells
utilization of each region             at most 70% of the area left by macros, halos
                                       and hard blockages
ports                                  side, span and layer of the table above
routing layers                         signals up to Metal5, supply straps on Metal1,
                                       Metal5, TopMetal1 and TopMetal2
macro supply pins                      every one on a net
=====================================  ==================================================

Status
------

The floorplan with engines of 1,343.04 um was placed, routed and taken
through sign-off in the first pass (records "Third routed top: engine with
scan chains, memory pin buffers, planning views" and "Top sign-off on the
third routed top"). It was then placed around the engine started at 58%,
on a die of 4,832.64 x 3,020.22 um (14.60 mm2), and routed (record "Top
routed around the engine at 58%"). Since no detailed route of the engine
at 58% ended clean, the engine is back on its die of 1,343.04 um with its
pins within 586 um of the channel, and the top on a die of 5,316.48 x
3,322.62 um (17.66 mm2), which misses the 15.7 mm2 goal.
