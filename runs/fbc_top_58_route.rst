Top routed around the engine at 58%
===================================

The top of the record "Top clock tree balanced on a global route" (run
top58_v3, global route at -0.207 ns setup and -0.155 ns hold) was routed in
the main build folder with ``make BLOCK=fbc_top THREADS=6 eco``: detailed
route, route_eco, antenna and eco stages, all on the engine's planning views
(written from the engine's global route at 55% of Metal2 held back).

Detailed routing ended clean after its eighth pass, and the two antenna
rounds inside the route stage rerouted to 0 again:

.. code-block:: text

    25634 3126 1976 32 3 2 2 0     (route)
    474 41 19 0                    (antenna round 1)
    39 5 2 0                       (antenna round 2)

The route took about 25 minutes at 6 threads. route_eco had nothing to do,
and the antenna stage found no net over the ratio.

Eco stage
---------

The eco stage times the database as sign-off does (extracted in a child
session, the slow corner's capacitance times 1.12 and the fast one's times
0.88, the constraints read after the parasitics). It read setup -0.619 ns
(TNS -5.72 ns) and hold -0.097 ns. The worst setup path ran into the enable
of the clock gate ``_294595_`` from ``u_scheduler.d_band[1]``, with a
``sg13g2_buf_2`` driving 0.264 pF at 0.842 ns of slew, an ``sg13g2_inv_1``
driving 0.217 pF at 1.187 ns and an ``sg13g2_nor2_1`` at 1.239 ns. Global
route had repaired slew on its own wire estimates, and the extracted wires
were longer.

Until now the stage upsized no cell once setup missed by more than 0.3 ns.
It now upsizes, on such a block, the cells on violating paths whose output
slew is over the flow's limit of 1.0 ns, and upsizes by delay once the miss
is within 0.3 ns (``flow/stages/eco.tcl``):

.. code-block:: text

    eco: setup misses by more than 0.3 ns, so only cells over 1.0 ns of output slew are upsized
    eco: setup pass 1: 48 paths under 0.03 ns, 12 cells upsized
    eco: setup now misses by less than 0.3 ns, so the next passes upsize by delay
    eco: setup pass 2: 31 paths under 0.03 ns, 10 cells upsized
    eco: setup pass 3: 6 paths under 0.03 ns, 6 cells upsized
    eco: setup pass 4: 0 paths under 0.03 ns, 0 cells upsized
    eco: 31 cells added, resized or moved, rerouting 68 nets
    eco: 0 routing violations left

================  ===========  ===========  ===========
Database          Setup WNS    Setup TNS    Hold WNS
================  ===========  ===========  ===========
6_antenna         -0.619 ns    -5.72 ns     -0.097 ns
6_eco             +0.038 ns    0 ns         -0.097 ns
================  ===========  ===========  ===========

These figures time the design as the flow does, with ``scan_en`` free. The
hold miss is a scan path at the fast corner, ``ref_bin_data[12]`` into the
scan input of ``u_scheduler.u_history_writer.ref_fifo_word[3][13]``, whose
clock arrives 0.43 ns later. The functional constraints hold ``scan_en`` at
0 and take that path out, and ``shift`` times it.

No stage after global route repaired hold. The eco stage now puts a delay
cell (``sg13g2_dlygate4sd1_1``, or ``sg13g2_dlygate4sd3_1`` under -0.08 ns)
beside the scan input of each flop whose shift path misses hold, which
delays that path alone. On the same database it delayed 38 scan inputs in
its first pass and found none left in its second:

.. code-block:: text

    eco: scan hold pass 1: 120 hold paths under 0 ns, 38 scan inputs delayed
    eco: scan hold pass 2: 82 hold paths under 0 ns, 0 scan inputs delayed
    eco: 77 cells added, resized or moved, rerouting 160 nets
    eco: 0 routing violations left

================  ===========  ===========  ===========
Database          Setup WNS    Setup TNS    Hold WNS
================  ===========  ===========  ===========
6_eco, with it    +0.038 ns    0 ns         -0.100 ns
================  ===========  ===========  ===========

The 82 hold paths left are functional, at the fast corner, from the
reference bin registers into ``u_scheduler.u_history_writer``: the worst is
``ref_bin_data[12]`` into ``ref_fifo_word[3][12]`` (-0.100 ns), and the
history writer's clock arrives about 0.43 ns after the bin registers' at
that corner, although the tree was balanced to 0.25 ns at the slow one.
Those paths need a hold repair that keeps setup, or the two branches
balanced at the fast corner as well, and are open.

Functional hold
---------------

The hold pass now takes functional data inputs as well as scan inputs: a flop
input whose path misses hold gets the delay cell where its setup slack at the
slow corner exceeds the cell's slow delay by 0.05 ns (0.281 ns for
``sg13g2_dlygate4sd1_1``, 0.654 ns for ``sg13g2_dlygate4sd3_1`` at 10 fF and
80 ps). The stage was run again with ``make BLOCK=fbc_top THREADS=6 eco``
(run top58_v4_eco, same antenna database, engine planning views):

.. code-block:: text

    eco: hold pass 1: 120 hold paths under 0 ns, 118 flop inputs delayed, 0 left for lack of setup slack
    eco: hold pass 2: 15 hold paths under 0 ns, 13 flop inputs delayed, 0 left for lack of setup slack
    eco: 204 cells added, resized or moved, rerouting 335 nets
    eco: 0 routing violations left
    eco: antenna round 1 put in 2 cells, moved 0 placed cells, rerouting 2 nets

================  ===========  ===========  ===========
Database          Setup WNS    Setup TNS    Hold WNS
================  ===========  ===========  ===========
6_eco, top58_v4   +0.038 ns    0 ns         -0.017 ns
================  ===========  ===========  ===========

Setup did not move. Two passes left 13 pins at up to -0.017 ns, so the pass
now runs up to three times; that has not been run yet. The top's eco stage
now reads the routed engine's views (make sets the planning views only up to
the antenna stage), so these figures will be taken again on the routed
engine at 58%.

On the routed engine's views
----------------------------

The engine at 58% has no clean route yet, so its views were written from
its detailed route as it ended (``6_route.odb``, 44 routing violations, no
eco stage), extracted at each corner in a session of its own:
``make BLOCK=fbc_engine ABSTRACT_SOURCE=6_route THREADS=4 abstract``. The
top's eco and finish stages now read the routed views, and were run with
``make BLOCK=fbc_top THREADS=8 finish`` (the first of the three at 6
threads) on the same antenna database:

=========  ========================================  ================  ================
Run        Hold pass                                 Eco stage         Finish stage
=========  ========================================  ================  ================
top58_v5   flop inputs under 0 ns, 3 passes          +0.038 / -0.017   +0.028 / -0.017
top58_v6   flop and memory inputs under 0 ns         +0.038 / +0.001   +0.017 / -0.011
top58_v7   flop and memory inputs under 0.03 ns      +0.038 / +0.030   +0.017 / +0.023
=========  ========================================  ================  ================

Each entry is setup / hold WNS in ns on the flow's extraction (slow corner
capacitance times 1.12, fast times 0.88); the eco column is before the
stage's reroute, the finish column after it, extracted again. In top58_v5 the
two paths left ended at write-data pins of ``u_rx_analysis``'s delay memory,
which the pass did not take; in top58_v6 six paths into the history writer
read -0.004 to -0.011 ns after the reroute. top58_v7 delayed 180, 20 and 1
inputs in its three passes, and none was refused for lack of setup slack.

Sign-off timing
---------------

Sign-off timed top58_v7 with its own extraction, both modes and three
corners, the engines by the views above:
``signoff run signoff/fbc_top.toml --only slack,clocks,electrical -j 4``
(about 18 minutes; a run with --only is no sign-off):

.. code-block:: text

    FAIL  slack        42 of 43 items passed, 831 s
            fail pending/*: nothing fails under the pending row fbc_top:slack: remove the row
            note: timed by the project's Liberty views as given, not flat: fbc_engine
    OPEN  clocks       8 of 10 items passed, 1104 s
            fail slew/func/typ_1p20V_25C: 194.24 ps (at most 150), u_rx_analysis.group_part_re[128]$_DFF_P_/CLK; 9 of 12063 pins over
    OPEN  electrical   9 of 19 items passed, 831 s
            fail capacitance/func/slow_1p08V_125C: 8 pins over; worst place54775/X 340 fF (at most 300), place54814/X 333.1 fF (at most 300)
            fail fanout/func/slow_1p08V_125C: 10 pins over; worst clkbuf_0__139676_/X 32 (at most 8), clkbuf_0__139724_/X 32 (at most 8)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst place54775/X 304 fF (at most 300)
    figures: period_ns=7.5 setup_slack_ns=0.016822 hold_slack_ns=0.022821

(the shift mode's lines repeat the func mode's, and fanout fails at every
corner.) Setup and hold pass at every corner and mode, so the pending row
``fbc_top:slack`` of the third routed top was removed. Port skew, which the
third routed top missed by 0.041 ns, passes. The slack holds only with these
engine views, which come from an engine without its eco stage; it will be
judged again on the routed engine's final views.

The two worst fanout pins are ``sg13g2_buf_16`` roots of gated branches:
``clkbuf_0__139724_`` drives 32 of the tree stage's balancing buffers
(``clock_pad_*``), and ``clkbuf_0__139676_`` drives 40 pins, antenna diodes
among them (which sign-off counts as capacitance, not fanout). The tree stage
needs to split those nets; that has not been done.

Gate-level simulation
---------------------

``signoff run signoff/fbc_top.toml --only gatesim -j 6`` (235 s) ran the
gate-level runs on top58_v7's netlist:

.. code-block:: text

    FAIL  gatesim      24 of 25 items passed, 235 s
            fail pending/final/case=back_to_back,pace=sat,test_mode: nothing fails under the pending row fbc_top:gatesim:final/case=back_to_back,pace=sat,test_mode: remove the row

Every run passes, the test-mode run among them, which the third routed top
failed because its inferred clock gates still took their test enable from
``test_mode``. That pending row was removed.

Sign-off of the other checks
----------------------------

``signoff run signoff/fbc_top.toml --only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,sdc,constrained,exceptions,corners,frozen -j 4``
on top58_v7 (35 minutes) left out drc and lvs, which need the engine's GDS,
and the function checks, which CI runs:

.. code-block:: text

    PASS  size, structure, equiv, rtl, placement, crossings, antenna, grid,
          corners, power, exceptions, constrained, sdc, ir, routing
    FAIL  macros       14 of 15 items passed, 1705 s
            fail lef/fbc_engine: 5 differences from the LEF that the layout was made with: the obstructions on Metal1, the obstructions on Metal2, the obstructions on Metal3, the obstructions on Metal4, the obstructions on Metal5
    figures: synth_cells=1.6701e+05 die_area_um2=1.4596e+07 core_area_um2=1.4256e+07 cell_area_um2=1.8864e+06 wire_length_um=9.58e+06 power_mw=419.88 timed_endpoints=54848 exceptions=4 excepted_endpoints=0

The rtl item proved 39,962 of 40,268 compare points and rests the other
306 on 20,000 random cycles; equiv and rtl compare with ``scan_en`` and
``test_mode`` at 0. Power counts each engine at the 62.58 mW of the first
pass's engine run.

The macros item compares the engine's LEF with the one the layout was made
with. The top was placed and routed with the planning LEF, whose
obstructions end at y = 1,187.14 um, and finished with the LEF written from
the engine's detailed route, whose obstructions end at 1,189.165 um. The
views now obstruct the whole die on every layer (``flow/stages/abstract.tcl``),
so both LEFs will agree once the top is rebuilt on the final engine; until
then the item is listed (``fbc_top:macros``), and the top's wires between
those heights over the engines have not been checked against the engine's.

The sections before "On the routed engine's views" time the engines by their
planning views. The finish stage,
which reads the routed engine's views, waits for the engine's own stages,
and no extraction by sign-off, flat timing or sign-off run has been made on
this top.

The picture ``runs/fbc_top_58_routed.png`` shows the eco stage's database:
its DEF (written by ``write_def`` from ``6_eco.odb``) drawn by
``flow/fbc_top/pictures.py layout`` with the engine's planning LEF, which has
the routed engine's outline and pins.

Clock nets over the fanout limit
--------------------------------

The ten clock roots at fanout 32 were traced in top58_v7's tree-stage
database (``5_cts.odb``): ``clkbuf_0__139724_``, the root of the gated
branch under ``_294664_``, drives 22 ``buf_2``, 6 ``dlygate4sd1_1`` and 4
``buf_16``, each a ``clock_pad_*`` cell that the balancing put in front of
one leaf buffer. So the tree builder had hung all 32 leaf buffers of that
branch on its root, whose registers lie within one buffer distance
(400 um), and the balancing only put a delay in front of each.

The tree stage now splits, after the tree builder and ahead of the
balancing, every net below the register root with more than 8 loads into
groups of at most 8 by halving along the longer side of their spread, with
an ``sg13g2_buf_8`` at each group's centroid (``split_clock_fanout`` in
``flow/fbc_top/clock.tcl``). The balancing then delays the other branches
to match. Trials of the tree stage alone, from top58_v7's placement, in a
scratch build at 1 thread, against that run's own tree stage at 6 threads:

==================================  ==========  ==========  ==========  ==========  ==========
Figure                              top58_v7    fanout      span 120    slew 0.15   span 300
==================================  ==========  ==========  ==========  ==========  ==========
buffers added by the split          0           24          2,418       24 + 42     244
sinks as built, latest, ns          4.816       4.751       5.224       5.088       5.158
sinks after balancing, ns           4.211 to    4.272 to    4.284 to    4.171 to    4.260 to
                                    4.880       4.842       5.071       4.980       4.858
within 0.25 ns of 4.422 ns          12,032      11,890      11,936      10,637      11,325
delay cells of the balancing        1,075       573         1,441       923         996
setup WNS at the stage's end, ns    -0.404      -0.509      -0.556      -0.524      -0.594
hold WNS at the stage's end, ns     +0.067      +0.080      +0.047      +0.066      +0.061
clock nets over 8 loads             10          0           0           (not read)  0
==================================  ==========  ==========  ==========  ==========  ==========

Columns: "fanout" splits only nets over 8 loads; "span 120" and "span 300"
also split every net that drives registers and memories alone and whose
pins spread (half perimeter) over 120 or 300 um; "slew 0.15" splits, after
a first global route, such nets whose register pins read over 0.15 ns of
slew at the slow corner. The last three aimed at the clock slew that
sign-off found on 9 register pins: the worst, 194.24 ps at the typical
corner, sits on a net where one ``buf_16`` (the tree builder's last level,
``clkbuf_4_15__f__139761_``) drives five registers spread over 337 um.
Of the tree's register nets, 1,004 spread over 120 um, 363 over 200 and 92
over 300, so spread alone does not mark the slow ones. Each extra level put
some branches later than the registers' target, which the balancing, which
only delays, cannot bring back, and so fewer sinks ended within 0.25 ns.
Only the fanout split is taken; the clock slew stays listed
(``fbc_top:clocks``). The count of clock nets over 8 loads is a query of
each stage database for clock nets with more than 8 input pins (16 or 32
in top58_v7's); the other figures are the stage's log.

Outputs over their capacitance limit
------------------------------------

The eight outputs over 300 fF at the slow corner are all ``sg13g2_buf_1``
port buffers that placement put on the engines' response data
(``place54775`` on ``engine_rsp_data[329]`` among them). Placement and
global route repair against Liberty's limits on estimated wires with 10% to
spare, and the extraction read up to 13% over the limit. The eco stage
(``flow/stages/eco.tcl``) now reads the capacitance violators from the
timer on the extracted wires and gives each driver the next drive strength
(``sg13g2_buf_2`` allows 600 fF), sizes only, before its setup passes. Its
parser, run on top58_v7's finished database with that run's SPEF, found the
same eight pins as sign-off; a report line that names a violation and does
not parse stops the stage.

Eco stage on a scratch top
--------------------------

The tree-stage trial with the fanout split (column "fanout" above) was
taken on through route, route_eco, antenna, eco and finish in its scratch
build at 8 threads, on the same engine views as top58_v7 (run
top58_scratch_final). It routed clean (``25534 3311 1836 26 7 7 0``, then
two antenna rounds to 0). Its eco stage found four outputs over their
capacitance limit and upsized all four, and none was left. But it read
-0.924 ns of setup on the extracted wires at its start and left it there:

.. code-block:: text

     1    0.285    1.469    1.640   10.507 v _276219_/Y (sg13g2_nand2_2)
                   1.496    0.171   10.678 v _294705_/GATE (sg13g2_slgcp_1)

An ``sg13g2_nand2_2`` drives the long wire to the enable of an engine's
root clock gate, and the kit has no larger nand2, so the stage, which on a
miss over 0.3 ns upsizes only cells over 1.0 ns of output slew, had nothing
to do. Two changes to ``flow/stages/eco.tcl``:

* an output over the slew limit whose cell has no larger size gets, once,
  an ``sg13g2_buf_8`` beside it that drives all its loads; the stage times
  on the extraction read at its start, on which the driver still carries
  its whole wire, so it does not buffer the same output again (a first
  version did, four times over, and its finish stage read -0.616 ns);
* once no cell on the failing paths is over the slew limit, the passes size
  by delay: the next miss was the enable of ``u_gate_rx_analysis`` through
  ``sg13g2_buf_1`` port buffers at 0.996 ns of slew, just under the limit.

With both, the eco stage buffered one output, upsized 23 cells by delay and
delayed 157 inputs for hold, and the finish stage read -0.092 ns setup
(TNS -0.09 ns) and +0.002 ns hold. This scratch top is no candidate: its
tree and global route ran at 1 thread, and the engine views are top58_v7's.

Top rebuilt on the engine with its pins over 1,047 um
-----------------------------------------------------

The top was rebuilt from its floorplan on the planning views of the engine
with its pins over 1,047 um (run engine58_p2, record "Engine at 58%"), with
the fanout split, at 8 threads, up to its antenna stage (run
top58_p2_antenna):

==========================  ==========  ==========  ==============  ==========
Figure                      Placement   Tree        Global route    Antenna
==========================  ==========  ==========  ==============  ==========
setup WNS, ns (slow)        +0.018      -0.938      -0.311          +0.873
setup TNS, ns               0.00        -1.44       -8.48           0.00
hold WNS, ns (fast)         -0.486      +0.075      -0.181          -0.505
==========================  ==========  ==========  ==============  ==========

The antenna column is the stage's own figure without parasitics. The tree
stage added 24 buffers to split the nets over 8 loads and brought 11,819 of
12,078 sinks within 0.25 ns of the target (4.287 ns: the engine pins' mean
arrival of 1.824 ns on its global route plus the view's 2.462 ns, by the
stage's log line "engine pins at 1.824 ns, view insertion 2.462 ns").
Detailed routing ended clean after its sixth pass
(``24930 3425 1994 12 1 1 0``) and the antenna rounds inside the route stage
rerouted to 0; the antenna stage found no net over the ratio. Its eco and
finish stages wait for the engine's routed views.

Its eco and finish stages then ran at 8 threads on the engine views written
from P2's detailed route as it ended (20 violations, no eco stage;
``make BLOCK=fbc_engine ABSTRACT_SOURCE=6_route abstract``), run
top58_p2_final:

.. code-block:: text

    eco: capacitance pass 1: 5 outputs over their limit, 5 drivers upsized
    eco: capacitance pass 2: 0 outputs over their limit, 0 drivers upsized
    worst slack max -1.215
    eco: setup pass 1: 227 paths under 0.03 ns, 7 cells upsized, 4 drivers buffered
    eco: setup pass 2: 195 paths under 0.03 ns, 1 cells upsized, 2 drivers buffered
    eco: setup pass 3: 194 paths under 0.03 ns, 0 cells upsized, 0 drivers buffered
    eco: setup pass 4: 194 paths under 0.03 ns, 21 cells upsized, 0 drivers buffered
    eco: hold pass 1: 401 hold paths under 0.03 ns, 401 flop and memory inputs delayed, 0 left for lack of setup slack
    eco: 1303 cells added, resized or moved, rerouting 1946 nets
    finish: setup_wns_ns -0.486
    finish: setup_tns_ns -7.85
    finish: hold_wns_ns -0.000

The reroute ended clean and two antenna rounds took 21 nets over the ratio
to 0. The finish stage misses setup by 0.486 ns. The worst paths run inside
the receive filterbank into ``u_rx_analysis.group_part_re`` and
``rx_bin_data``: the launching register (``u_rx_analysis.product[0][16]``)
is clocked at 4.619 ns and the capturing one at 4.063 ns, 0.556 ns apart,
where the balancing aimed every register at 4.287 ns within 0.25 ns. The
launch sits outside that window, and with 7 ns of logic and long wires the
path has no room for it. The same registers were the next misses on the
scratch top above (-0.25 ns) and were not among top58_v7's. This has to be
mended at the tree (those branches' arrival) before the top is finished on
the final engine. The stage's four passes went to slew and buffering first,
so only one pass sized by delay.

Sign-off on the rebuilt top
---------------------------

``signoff run signoff/fbc_top.toml --only slack,clocks,electrical -j 6``
on top58_p2_final (about 19 minutes; a run with --only is no sign-off):

.. code-block:: text

    FAIL  electrical   19 of 20 items passed, 752 s
            fail pending/*: nothing fails under the pending row fbc_top:electrical: remove the row
    FAIL  slack        39 of 42 items passed, 753 s
            fail setup/func/slow_1p08V_125C: -0.48598 ns (at least 0), u_rx_analysis.product[0][16]$_DFF_P_/Q to u_rx_analysis.group_part_re[142]$_DFF_P_/D; 33 of 25617 endpoints miss, by 7.853 ns in all
            fail hold/func/fast_1p32V_m40C: -0.000326 ns (at least 0), u_bank2.request_wdata[50]$_DFF_P_/Q to u_bank2.u_coef_memory.u_macro/A_DIN[50]; 1 of 25617 endpoints miss, by 0.000326 ns in all
    OPEN  clocks       8 of 10 items passed, 1024 s
            fail slew/func/typ_1p20V_25C: 347.73 ps (at most 150), u_bank0.request_hist_addr[5]$_DFF_P_/CLK; 12 of 12063 pins over
    figures: period_ns=7.5 setup_slack_ns=-0.48598 hold_slack_ns=-0.00033

(the shift mode repeats the hold and slew lines.) No output is over its
capacitance limit and no clock net over the fanout limit at any corner, so
the row ``fbc_top:electrical`` was removed. The slack item fails where the
finish stage did, and hold misses by 0.3 ps into one memory data pin at the
fast corner; a row ``fbc_top:slack`` stands again. Clock slew is worse than
top58_v7's (12 pins, worst 347.73 ps); port skew passes.

The receive filterbank's misses read again
------------------------------------------

The worst path of top58_p2_final, reported with its clock paths expanded
at the slow corner on the finish stage's extraction, shares the tree down
to ``clkbuf_leaf_8_rx_analysis_clk`` (3.33 ns); below it, launch and
capture each run about 1.3 ns through their own fine-grained gate and
buffers. The launch is timed late and the capture early, 5% either way, and
the reconvergence credit (0.317 ns) returns only the shared part, so most
of the 0.556 ns between them is that derate on the unshared branches, not
a balancing error. At global route the same path had launch 4.538 ns and
capture 4.128 ns under the same derates, and +0.110 ns of slack. What moved
is the data path: 6.72 ns from the launching clock pin to the D pin at
global route, 7.17 ns on extracted wires. The launching register's output
took 0.742 ns against 0.521 ns at 0.092 pF, and a nor2_2 0.708 ns against
0.510 ns. The section above wrongly put the cause at the tree; the repair
belongs to the eco stage, which times extracted wires.

Eco sizing on the extracted wires
---------------------------------

Three changes to the eco stage were tried on a scratch copy of
top58_p2_antenna's database and engine views, eco and finish stages at 3
threads:

.. code-block:: text

    trial                                           eco stage      finish
    as committed at ceec734 (top58_p2_final)        -0.996 ns      -0.486 ns, TNS -7.85
    1 flip-flops may grow; 4 passes by delay        -1.141 ns      -0.440 ns, TNS -5.05, hold +0.001
      of their own
    2 and, by delay, an output over 0.4 ns of       -1.028 ns      -0.252 ns, TNS -1.21, hold +0.011
      slew whose cell has no larger size is
      buffered (commit 66b64b8)

After trial 1, the worst path began at ``u_rx_analysis.group_part_re[140]``,
an sg13g2_sdfrbpq_2 (the largest) driving 0.287 pF at 0.92 ns of slew, and
ran through an sg13g2_xnor2_1 at 0.95 ns; neither has a larger size, so
trial 2 buffers such outputs. After trial 2, the worst path ran through an
sg13g2_o21ai_1 at 1.41 ns of slew that the eco stage had not seen fail: it
times the antenna stage's wires, on which a new buffer shows only its own
delay while its driver keeps the whole wire, so it read itself at
-1.028 ns where the finish stage found -0.252 ns.

So the eco stage now runs in two rounds (commit 8dd3ae6): the second writes
the rerouted database, extracts it in a child session, and sizes, buffers
and delays again on those wires, then reroutes what it touched.

Top finished with the two-round eco stage
-----------------------------------------

``make BLOCK=fbc_top THREADS=9 finish`` at commit 90bd1ad reran only the
eco and finish stages of top58_p2_antenna, on the same engine views as
top58_p2_final (written from P2's 6_route, 20 violations; run
top58_p2_eco2):

.. code-block:: text

    eco: round 1 as trial 2: 1391 cells added, resized or moved, 2110 nets rerouted, 0 violations
    eco: round 2 on the extracted wires of the last round
    worst slack max -0.252
    worst slack min 0.011
    eco: setup pass 1: 21 paths under 0.03 ns, 8 cells upsized, 3 drivers buffered
    eco: setup pass 2: 7 paths under 0.03 ns, 3 cells upsized, 1 drivers buffered
    eco: setup pass 3: 5 paths under 0.03 ns, 3 cells upsized, 1 drivers buffered
    eco: setup pass 4: 4 paths under 0.03 ns, 3 cells upsized, 1 drivers buffered
    eco: hold pass 1: 21 hold paths under 0.03 ns, 21 flop and memory inputs delayed
    eco: 111 cells added, resized or moved, rerouting 186 nets
    eco: 0 routing violations left
    finish: setup_wns_ns 0.020
    finish: setup_tns_ns 0.00
    finish: hold_wns_ns 0.027

The second round started where trial 2's finish stage ended (-0.252 ns),
so its extraction agrees with the finish stage's, and the top's finish
stage now meets setup and hold on the flow's extraction. The two rounds
took about 45 minutes at 9 threads.

The picture ``runs/fbc_top_58_routed.png`` now shows this run: the finish
stage's DEF drawn by ``flow/fbc_top/pictures.py layout`` with the engine's
LEF written from P2's detailed route.

Sign-off on the top with the two-round eco stage
------------------------------------------------

``signoff run signoff/fbc_top.toml --only slack,clocks,electrical,gatesim -j 12``
on top58_p2_eco2 (about 20 minutes; a run with --only is no sign-off; the
engine is timed by its views from P2's detailed route, 20 violations):

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 221 s
    PASS  electrical   19 of 19 items passed, 901 s
    FAIL  slack        42 of 43 items passed, 902 s
            fail pending/*: nothing fails under the pending row fbc_top:slack: remove the row
    OPEN  clocks       8 of 10 items passed, 1212 s
            fail slew/func/typ_1p20V_25C: 292.79 ps (at most 150), u_bank0.request_hist_addr[5]$_DFF_P_/CLK; 12 of 12063 pins over
    figures: period_ns=7.5 setup_slack_ns=0.019649 hold_slack_ns=0.027153

Every timing item of the slack check passes, at every corner and in both
modes: setup +0.0196 ns at the slow corner
(``u_rx_analysis.group_part_re[136]`` to ``rx_bin_data[23]``), hold
+0.0272 ns at the fast corner (``u_bank1.request_wdata[45]`` into its
memory's A_DIN[45]), recovery +2.04 ns and removal +0.066 ns at their
worst. The only failure is the pending row, which was removed. The 24
gate-level runs of the final netlist pass. Clock slew stays over 150 ps at
12 pins, the worst now 292.79 ps (347.73 ps on top58_p2_final); port skew
passes.

Flat timing on the current databases
------------------------------------

``python3 scripts/flat_timing.py --jobs 4 --out build/checks/flat_timing_p2
--engine-netlist build/checks/p2_engine/fbc_engine.v --engine-spef
build/fbc_engine/abstract/fbc_engine.spef`` on top58_p2_eco2's final
netlist and SPEF, with the engine's netlist written from P2's 6_route
(``write_verilog``) and the SPEF that its abstract stage extracted from the
same database (20 violations, no eco stage; about 7 minutes):

.. code-block:: text

    func slow: flat setup WNS 0.137 ns, hold WNS 0.119 ns; on engine views setup WNS 0.137 ns, hold WNS 0.119 ns
    func fast: flat setup WNS 1.896 ns, hold WNS -0.073 ns TNS -0.655 ns; on engine views setup WNS 1.907 ns, hold WNS -0.021 ns
    shift slow: flat setup WNS 23.554 ns, hold WNS 0.119 ns
    shift fast: flat setup WNS 27.055 ns, hold WNS -0.073 ns TNS -0.655 ns
    flat_timing: FAIL timing not met: func fast: flat hold WNS -0.073 ns
    flat_timing: FAIL timing not met: shift fast: flat hold WNS -0.073 ns

At the engine boundary the engine views and the flat netlist now agree
within 0.19 ns in the functional mode (worst: engine to top setup at the
fast corner, -0.186 ns), against 1.6 ns into the engine and 2.7 ns out of
it on the third routed top. In the shift mode the reset paths into the
engine read up to 1.41 ns less flat than on the views, with 23.5 ns of
slack left. The flat hold miss is not at the boundary: ``rx_data[5]`` into
``u_rx_ingress.spare_data[5]`` at the fast corner. Its input delay counts
from the registers' mean clock arrival, which the constraints measure when
they are read: 1.717 ns in the flat session, while the capturing register
is clocked at 2.201 ns. Whether the engines' registers in the flat netlist
pull that mean early was not checked. Sign-off's slack item, which
times the top on the engine views, read +0.0272 ns hold and +0.0196 ns
setup on the same top; the script's own figures differ from it (+0.137 ns
setup at the slow corner), which was not examined further. Flat timing
stays open: the engine here is not final.

Clock slew split in the eco stage
---------------------------------

The 12 register clock pins over 150 ps at the typical corner on
top58_p2_eco2 hang on drivers of the tree's last level that are buf_16
already, so the eco stage's clock slew pass, which upsizes the driver,
could do nothing there and was off on the top. The pass now also splits:
where a pin over the target hangs on a driver with no larger size, the
pins of that net over the target get a buf_8 of their own at their
centroid (``eco_clock_split_N``), once a net and pass, before the
capacitance and setup passes, which then see the later arrival. The top
sets the target to 0.19 ns at the slow corner in
flow/fbc_top/eco_settings.tcl, a file that only the eco stage reads, so
that the change reruns that stage alone.

A scratch top (run top58_eco_trial3: top58_p2_antenna's database and the
engine views from P2's 6_route, as top58_p2_eco2 had them; two rounds; 6
threads; about 58 minutes beside the engine's detailed route):

.. code-block:: text

    eco: clock slew pass 1: 12 clock pins over 0.19 ns (worst 0.450 ns), 0 drivers upsized, 6 nets split
    eco: clock slew pass 2: 0 clock pins over 0.19 ns (worst 0.179 ns), 0 drivers upsized, 0 nets split
    eco: hold pass 1: 400 hold paths under 0.03 ns, 400 flop and memory inputs delayed, 0 left for lack of setup slack
    eco: 1398 cells added, resized or moved, rerouting 2123 nets
    eco: 0 routing violations left
    ... round 2: 7 setup passes' worth of sizing and 22 inputs delayed, 179 nets rerouted, 0 violations, 6 diodes
    eco: setup_wns_ns 0.015   hold_wns_ns 0.031
    finish: setup_wns_ns 0.016   hold_wns_ns -0.004

Sign-off with ``--only slack,clocks -j 6`` on it (``--out`` of its own;
slack 20 min, clocks 26 min):

.. code-block:: text

    FAIL  slack        40 of 42 items passed, 1193 s
            fail hold/func/fast_1p32V_m40C: -0.004221 ns (at least 0), u_bank2.request_wdata[38]$_DFF_P_/Q to u_bank2.u_coef_memory.u_macro/A_DIN[38]; 1 of 25617 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.004224 ns (at least 0), (same path)
    FAIL  clocks       10 of 11 items passed, 1582 s
            pass slew/func/typ_1p20V_25C: 140.26 ps (at most 150), u_ref_analysis.stage_b1[3][0]$_DFF_P_/CLK; 0 of 12063 pins over
            pass port_skew/func/slow_1p08V_125C/clk: 0.44983 ns (at most 0.5), u_rx_ingress.spare_data[1]$_DFF_P_/CLK at 4.59, mean 4.14
            fail pending/*: nothing fails under the pending row fbc_top:clocks: remove the row

So the split takes every clock pin under 150 ps at the typical corner
(worst 140.26 ps, against 292.79 ps), and the clocks item fails only on
the row that lists its old miss. Setup held (+0.016131 ns). One hold
endpoint missed by 4 ps: round 2's reroute of 179 nets and its 6 diodes
came after its last hold pass, and nothing timed their extraction before
the finish stage. The top therefore takes a third round
(``eco_rounds 3``), which extracts that reroute and ends at once where
setup keeps its 0.03 ns margin and hold is met. Port skew at the slow
corner is 0.44983 ns against 0.5 ns, so it has 50 ps to spare.

Top finished with the third eco round
-------------------------------------

``make BLOCK=fbc_top THREADS=11 finish`` on top58_p2_antenna with the
engine views from P2's 6_route (run top58_p2_eco3, commit 7de751a, about
50 minutes beside a clean-clone CI run). Rounds 1 and 2 repeated the
scratch top's edits line for line (6 clock nets split, 1,398 cells and
2,123 nets, then 104 cells and 179 nets, each rerouted with 0
violations). Round 3 timed the extraction of round 2's reroute exactly as
the scratch top's finish stage and sign-off had:

.. code-block:: text

    eco: round 3 on the extracted wires of the last round
    worst slack max 0.016
    worst slack min -0.004
    eco: setup pass 1: 2 paths under 0.03 ns, 1 cells upsized, 1 drivers buffered
    eco: hold pass 1: 1 hold paths under 0.03 ns, 1 flop and memory inputs delayed, 0 left for lack of setup slack
    eco: 14 cells added, resized or moved, rerouting 28 nets
    eco: 0 routing violations left
    eco: 0 nets over the ratio
    finish: setup_wns_ns 0.037   hold_wns_ns 0.030

Sign-off with ``--only slack,clocks -j 14 --out build/signoff/top58_p2_eco3``
(slack 18 min, clocks 24 min):

.. code-block:: text

    PASS  slack        42 of 42 items passed, 1087 s
    FAIL  clocks       10 of 11 items passed, 1445 s
            pass slew/func/typ_1p20V_25C: 140.26 ps (at most 150), u_ref_analysis.stage_b1[3][0]$_DFF_P_/CLK; 0 of 12063 pins over
            pass port_skew/func/slow_1p08V_125C/clk: 0.44985 ns (at most 0.5), u_rx_ingress.spare_data[1]$_DFF_P_/CLK at 4.59, mean 4.14
            fail pending/*: nothing fails under the pending row fbc_top:clocks: remove the row
    figures: period_ns=7.5 setup_slack_ns=0.037048 hold_slack_ns=0.030345

Slack passes at every corner and mode, and every clock item passes in
both modes, so the row fbc_top:clocks is removed. The top's electrical,
gate-level and other items were not run on top58_p2_eco3; its engine views
still come from the engine's detailed route as it ended (20 violations,
no eco stage), so the top is redone on the final engine's views.
