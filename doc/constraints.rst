Constraints and engine floorplan
================================

``fbc_engine`` is timed on one clock, ``clk``, in two modes. The functional
mode ``func`` runs at 7.5 ns and the scan mode ``shift`` at 50 ns. Each mode
has its own constraint file, ``constraints/fbc_engine.func.sdc`` and
``constraints/fbc_engine.shift.sdc``. The flow repairs against the
functional file. The shift file is read by sign-off and by the flow checks.

Both files are ordered by clock and then by interface, and every value that
the locked limits fix is taken from them.

=============================  =================  =================
Setting                        ``func``           ``shift``
=============================  =================  =================
Clock period                   7.5 ns             50 ns
Uncertainty, setup and hold    0.225 and 0.05 ns  0.225 and 0.05 ns
Derate, early and late         0.95 and 1.05      0.95 and 1.05
Input driver                   sg13g2_buf_4       sg13g2_buf_4
Output load                    15 fF              15 fF
Input and output delay, max    4.125 ns           20 ns
Input and output delay, min    0 ns               0 ns
``scan_en``, ``test_mode``     held at 0          held at 1
=============================  =================  =================

The derates apply to cell and net delays alike. The driver also drives
``clk``, because the fanout limit of the kit holds on clock nets too.

Port budgets
------------

Every engine port is registered on the engine side, so a path that crosses
the edge has one register in the engine and one at the top. The period is
split between the two levels, and each level holds its own share in all four
placements of the engine.

The top gets 55% of the period (4.125 ns) outside the engine, and the engine
keeps the other 3.375 ns. The engine side of a path is a register, a port
buffer and the wire between the register and its pin. The split was
derived for a die side of 1,075 um, where the longest such wire runs from
the far corner to the pin edge, about 1.3 mm with repeaters, which takes
about 1.5 ns at the slow corner. On the engine's die of 1,343.04 um the
engine's own sign-off holds its port paths to the 3.375 ns.
The engine share must also carry the three nets with the largest fanout
(``rst_n``, ``scan_en`` and ``test_mode``). Their buffer trees reach every
register, and ``rst_n`` must meet recovery through them.

The top share covers its own register, the wire from the centre band of the
spine to the engine pins, and the skew between the top's tree and the
engine's tree behind its root clock gate. The engine pins face mid-height
in every placement (R0, MY, MX and R180), so the wire length is the same for
the four engines, within the pin span of 600 um.

The budgets count from the mean clock arrival at the engine registers. Each
port delay uses ``at_mean_arrival clk``, which gives ``-clock clk`` before
the tree is built and adds a reference pin once it is. The flow therefore
reads the functional file again after clock tree synthesis, with
``::clock_tree_built`` set.

The minimum delays are 0 ns. For hold, this takes the shortest path at the
top as if it had no delay at all, so the engine repairs hold on its own
input paths.

Clock insertion
---------------

The derates of 5% apply to launch and capture alike, so every nanosecond of
insertion delay that two registers do not share costs about 0.1 ns of
setup. A path across the engine edge shares its clock only up to the
trunk's branch point at the engine's root gate. The clock budgets of the
specification ("Clocking and scan") are set from that cost:

* The trunk from the ``clk`` pin to an engine's root gate takes at most
  0.7 ns. It runs up the spine to a gate beside the engine's ``clk`` pin,
  so the engine's branch is the shortest that the top can build.
* The engine's tree takes at most 2.4 ns from its ``clk`` pin to its
  registers, so the engine registers see the clock at about 3.1 ns at
  most.
* The top balances its own registers, every gated branch included, to the
  mean arrival at the engine registers, within 0.25 ns. The port budgets
  above count from that mean.

At 2.4 ns of unshared tree on each side, a path across the edge loses about
0.25 ns of its budget to the derates. The top's tree reads each engine's
insertion from the engine's routed, extracted timing view, not from an
estimate.

Test modes
----------

In ``shift`` the tester holds ``scan_en`` and ``test_mode`` at 1 by case
analysis. Every flop then takes its scan input and every clock gate passes
every edge. The fine-grained gates do so through their test enable, which
takes ``scan_en``, and the root gates at the top through theirs, which takes
``test_mode``. The tester budget is 20 ns in and out, as at the top.

In ``func`` both test ports are held at 0 by case analysis, as at the top,
so the two levels time the same mode at their boundary and flat timing
agrees with each level. Sign-off then times the scan paths (flop output
to the next scan input) in ``shift`` alone, and their hold, which does not
depend on the period, at the fast corner of ``shift``. The flow leaves both
ports free although the functional file holds them at 0, so that repair
buffers their nets and fixes hold on the scan paths, and the paths from the
two ports stay untimed in the flow. The mode holds no exception of its own,
and no path is declared false.

The top's flow also frees ``test_mode`` at its tree and global-route
stages, and there it drops the reset bypass leg (``rst_n`` through the mux
in ``fbc_reset_sync`` that ``test_mode`` selects) from its timing. The
functional file deselects that leg by case analysis and ``shift`` times it
at 50 ns, so the leg is timed by sign-off, which reads the files as
written, in the one mode that uses it.

Engine floorplan
----------------

The engine is square. Its core is sized for the specification's starting
utilization of 58% from the cell area after scan replacement, with the
buffers of synthesis removed and the tie cells given out, and is then
rounded up to whole rows of 3.78 um. A core margin of 4.2 um on each side
and the 0.48 um site grid give the die side.

=====================================  ================================
Figure                                 Planned
=====================================  ================================
Cell area after scan                   about 851,000 um2
Core side at 58%                       about 1,213 um
Die side                               about 1,222 um
Die area                               at most 1.55 mm2, a side of
                                       about 1,245 um
Cell area after scan at that limit     about 885,000 um2
=====================================  ================================

You find the figures of each run in the floorplan log and in
``build/fbc_engine/reports/2_floorplan.figures``. The floorplan check
(``scripts/check_floorplan.tcl``) reads them and fails unless the start is
58% within one point.

At 58% (a die of 1,191.84 um) no detailed route of the engine ended clean:
the best left 15 violations in the area of the weight registers (record
"Engine at 58%"). The flow therefore holds the die at 1,343.04 um
(``fixed_die_side``), the die on which the engine routed clean, and starts
at 45.6%. The floorplan check fails this start, and the miss is listed
(``engine_start`` in ``signoff/pending``).

The 277 signal pins are on Metal3 at the east edge, 2.1 um apart, from
6.3 um to 585.9 um above the south edge. They are packed one interface
after another from the south end upwards, within the pin span of 600 um
that the top's floorplan rule and the port budgets assume. Packed 0.84 um
apart within 250 um, the wires to them overflowed Metal3 beside the east
edge at global route (record "Engine full pass on the restructured RTL").

===========================  =======================================================
Interface                    Ports, south to north
===========================  =======================================================
Bank return                  ``bank_rsp_valid``, ``bank_rsp_data``
Bank request                 ``bank_req_valid``, ``bank_req_write``, ``bank_req_bank``,
                             ``bank_req_coef_addr``, ``bank_req_hist_addr``,
                             ``bank_req_wdata``
Clock and reset              ``clk``, ``rst_n``
Slot task                    ``task_valid`` to ``task_freeze``, then ``task_busy``
Residual                     ``res_valid``, ``res_subband``, ``res_data``
Test                         ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
===========================  =======================================================

The bank buses are nearest the south end, which faces the crossbar in the
centre band in every placement. Within a bus the bits rise from bit 0.

Signals are routed on Metal2 to Metal4, within the layers that the
routing rule (Metal1 to Metal4) allows. Between the Metal1 rails and the
Metal5 straps the only horizontal signal layer is Metal3. The supply grid has Metal1 rails, Metal4 straps
(1.6 um wide, 60 um apart) that join them, and Metal5 straps (2.2 um wide,
40 um apart) that are the block's supply pins. The top joins the Metal5 straps from TopMetal1.

The full scan has two chains, from ``scan_in[0]`` and ``scan_in[1]`` to
``scan_out[0]`` and ``scan_out[1]``. The flops are ordered along the rows
after a first global placement, and each chain takes one half of the rows.
