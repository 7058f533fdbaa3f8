Floorplan of fbc_top
====================

``fbc_top`` is a 1.6:1 rectangle with the four engine partitions in its
quadrants and a north-south spine between them. The spine holds the eight
bank memories and, at mid-height, a centre band with the crossbar, the
scheduler and the configuration. The filterbanks follow their streams: a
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
    +--- 30 um ---+  configuration, clock root         +---- 30 um ----+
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
from the cells of their own units. The first synthesis of the top gave
96,764 cells and 1,543,964 um2 after scan replacement, without the
synthesis buffers, against about 16,000 cells in the requirements. Each unit
synthesized alone gives the split below (slow corner, before scan, which
adds about 15 um2 a flop).

======================================  ==========  ======  ======================
Unit                                    Area, um2   Flops   Region
======================================  ==========  ======  ======================
``fbc_analysis`` (each of two)          336,595     2,774   north and south strip
``fbc_synthesis``                       322,580     2,872   south strip
``fbc_scheduler``                       104,324     1,369   centre band
crossbar, banks, configuration, rest    about 149,000       centre band and banks
======================================  ==========  ======  ======================

A strip must leave its cells at most 60% of its free area after placement,
and placement adds about 15% of buffers and resized cells. The north strip
(RX analysis and ingress, about 390,000 um2 after scan) therefore needs
about 750,000 um2 free, and the south strip (reference analysis, synthesis,
egress, about 765,000 um2) about 1,470,000 um2. On a core 4,429 um wide,
that takes strips of 180 um and 360 um, each with its delay lines.

The heights add up from south to north, and the core is rounded up to
whole rows of 3.78 um.

======================================  ==========  ==========================================
Item                                    Height, um  Derivation
======================================  ==========  ==========================================
margin                                  22.68       20 um rounded up to 6 rows
south strip                             360         reference analysis, synthesis, egress
gap                                     10          strip to engine
south engines                           1,343.04    engine side from its abstract
channel between engine pairs            29.82       30 um less one Metal3 track, see below
north engines                           1,343.04
gap                                     10.18       engine to strip, with the track shift
north strip                             180         RX ingress and analysis
rounding                                1.18        to 867 rows
margin                                  22.68
die                                     3,322.62
======================================  ==========  ==========================================

The die width is 1.6 times its height on the 0.48 um site grid, 5,316.48 um,
so the die is 17.66 mm2. Across it, each side has a margin of 20.16 um, an
engine of 1,343.04 um and a gap of 20 um to the spine, so the spine is
2,550.08 um wide and 2,716.08 um tall (two engines and their channel).

The die started at 2,570 x 1,606 um for engines of 645 um. The placed
engine came out at 1,077.60 um with the first netlist and at 1,343.04 um
with the final engine RTL (48,687 cells against the planned 15,000), so the
die was grown at 1.6:1 each time with the engines kept 30 um apart.

Note that ``place_macro`` snaps a macro so that its pins lie on the routing
tracks, which widened the engine channels to 30.24 um. The script then moves
each north engine down by whole Metal3 tracks until its channel is at most
30 um, which gives 29.82 um and keeps the engine pins on track.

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
leaves about 385 um free at each end of the stack, next to the strips, and
those areas take the filterbank cells that spill out of the strips. The
script stops if the stack does not fit the spine.

The trial global route sized the pin channels and the band. With channels
of 80 um, a band of 360 um and a placement density of 0.55, the placer
gathered the spine's logic into a column about 550 um wide around the
memories, and the route overflowed 4,808 times in the band and at the ends
of the pin channels. Channels of 160 um, a band of 480 um and a density of
0.35, which spreads the logic over the spine, left 2 overflows (record "Top
floorplan for global routing").

Beside the 784.48 um coefficient memories the spine leaves 724.88 um on
each side. The memories block Metal1 to Metal3, so the north-south bank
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

``clk`` enters at the middle of the south edge, and its root is in the
centre band. The root gates of the engines (``u_gate_engine0`` to
``u_gate_engine3``) and of the filterbanks sit in the centre band and the
strips.

The top's tree must balance two kinds of sinks. An engine's port registers
see the clock after the root gate and the engine's own tree, whose
insertion delay comes from the engine's Liberty view. The top's crossbar
registers in the centre band exchange data with those port registers in
both directions. The top tree therefore has to delay its crossbar
registers by about the root gate's delay plus the engine's own insertion
delay, and the filterbank registers behind their gates alike, so that the
engine port budgets hold in all four placements. The clock tree itself is
later work (``flow/fbc_top/clock.tcl``).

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

The floorplan was placed and routed globally once, on a placeholder of the
engine with the placed engine's outline and the first netlist of the top
(record "Top placement and trial global route"). The floorplan check passed,
and the setup slack at the slow corner after placement was -1.221 ns with
ideal clocks. The global route left a total overflow of 4,052 after 12
repair iterations, all of it in the centre band and at the ends of the
bank 1 and bank 2 pin channels, so the centre band and those channels need
to grow before the next route. The strips held less than a quarter of their
area, because the placer moved the filterbanks towards the spine, and they
can shrink towards the 110 um of the delay lines. Neither change has been
run. A second placement on a newer netlist failed to legalize two port
buffers in a row sliver, which the floorplan now cuts, and has not been
run again. The clock tree, the IR-drop analysis and detailed routing have not
been run at the top.
