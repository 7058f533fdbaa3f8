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
``scan_en``, ``test_mode``     free               held at 1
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
buffer and the wire between the register and its pin. Inside a die side of
1,075 um the longest such wire runs from the far corner to the pin edge,
about 1.3 mm with repeaters, which takes about 1.5 ns at the slow corner.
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

Test modes
----------

In ``shift`` the tester holds ``scan_en`` and ``test_mode`` at 1 by case
analysis. Every flop then takes its scan input, and every inferred clock
gate is open through its test enable. The tester budget is 20 ns in and out,
as at the top.

In ``func`` both test ports are left free rather than held at 0. The flow
then times the scan paths (flop output to the next scan input) at 7.5 ns and
repairs their hold, which covers the shift mode with margin. The mode holds
no exception of its own, and no path is declared false.

Engine floorplan
----------------

The engine is square. Its core is sized for a starting utilization of 48%
from the cell area after scan replacement, with the buffers of synthesis
removed and the tie cells given out, and is then rounded up to whole rows
of 3.78 um. A core margin of 4.2 um on each side and the 0.48 um site grid
give the die side. The architecture's 58% start did not route: port and
repair buffers, the clock tree and hold buffers took that core to 0.79,
and global routing on Metal2 to Metal4 ended congested (run record "Engine
first route attempt").

=====================================  =============
Figure                                 Value
=====================================  =============
Cell area after scan                   851,115 um2
Core side at 48%                       1,334.3 um
Die side                               1,343.04 um
Utilization at the floorplan           47.9%
=====================================  =============

These figures are from the run of the record "Engine placement with the
registered pick". You get the figures of the latest run from the floorplan log, which prints
them, and from ``build/fbc_engine/reports/2_floorplan.figures``.

The 277 signal pins are on Metal3 at the east edge, 2.1 um apart (five
tracks), from 6.3 um to 585.9 um above the south edge as placed at R0. They
are packed one interface after another, from the south end upwards. Packed
0.84 um apart within 250 um, the wires to them overflowed Metal3, the only
horizontal signal layer, beside the east edge at global route (record
"Engine full pass on the restructured RTL"), so the span was widened to 600 um.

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

Signals are routed on Metal2 to Metal4, with Metal1 used only inside the
cells. The supply grid has Metal1 rails, Metal4 straps (1.6 um wide, 60 um
apart) that join them, and Metal5 straps (2.2 um wide, 40 um apart) that
are the block's supply pins. The top joins the Metal5 straps from TopMetal1.

The full scan has two chains, from ``scan_in[0]`` and ``scan_in[1]`` to
``scan_out[0]`` and ``scan_out[1]``. The flops are ordered along the rows
after a first global placement, and each chain takes one half of the rows.
