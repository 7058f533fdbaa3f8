Engine full pass on the restructured RTL
========================================

This run took the engine RTL of commit c4c516c (registered pick, explicit
adders, Booth multiplier; unchanged since, and frozen at cecae8b) from
synthesis through placement, the clock tree and global routing, and into
detailed routing, with ``make route BLOCK=fbc_engine THREADS=8``. The die is
held at 1,343.04 um, so the start is 45.5% against the 48% planned.

.. code-block:: text

    synth: cells_without_buffers 48687
    synth: flops 6975
    floorplan: cell area 808468 um2 at 48% gives a core side of 1300.3 um and a die side of 1308.96 um
    floorplan: die side held at 1343.04 um
    place: setup_wns_ns 0.082
    cts: setup_wns_ns -0.024
    cts: hold_wns_ns 0.030
    grt: setup_wns_ns -0.251
    grt: hold_wns_ns 0.031

==========================  ==========  ==========  ==============
Figure                      Placement   Tree        Global route
==========================  ==========  ==========  ==============
setup WNS, ns (slow)        +0.082      -0.024      -0.251
setup TNS, ns (slow)        0.00        -0.02       -2.63
hold WNS, ns                +0.095      +0.030      +0.031
cells                       55,450      59,149      59,344
buffers                     6,765       9,678       9,698
utilization                 0.487       0.566       0.567
==========================  ==========  ==========  ==============

Global routing passed with the Metal3 adjustment at 0.05; the repair on
route parasitics took the worst slack from -2.046 ns (a clock gate's enable)
to +0.002 ns, and the final estimate after antenna repair read -0.251 ns.
The first two attempts of the stage stopped on the flow itself: an
inconsistent parasitics state after antenna repair (the repair now runs
last, after the timing repair inside incremental routing) and the detailed
router's deprecated layer flags.

Clock tree
----------

Measured by ``make clock-skew`` on the tree stage (estimated parasitics):
the engine's own insertion is 2.154 / 2.499 / 2.758 ns (min, mean, max) at
the slow corner and 0.975 / 1.200 / 1.359 ns at the fast one, with a skew of
0.603 ns over 6,975 registers. The 97 inferred clock gates form a tree of
their own, and the gated registers arrive up to 0.3 ns after the ungated
ones. Input port registers arrive within 0.14 ns of their mean, output port
registers within 0.25 ns.

Detailed routing
----------------

Detailed routing on Metal2 to Metal4 converges slowly. Violations at the
end of each iteration, from the router's own log:

.. code-block:: text

    39179 22879 21733 8295 5827 4406 3513 3113 3007 2853
    2076 1554 1346 1122 1025 924 831 1784 708 537
    391 341 332 332 292 292 243 209 182 178
    177 168 155 155 137 137

Most are Metal2 shorts and spacing at the cells' pins and Metal3 shorts;
Metal3 is the only horizontal signal layer and carries 1.8 m of the 3.7 m of
wire. Each iteration took 4 to 6 minutes on 8 threads, and after 36
iterations (2 hours 50 minutes) 137 violations remained. The run was still
going when this pass had to end, so there is no routed database, no
extraction, no GDS, no routed views and no whole sign-off run of the engine
from this pass.

What was checked on the way: ``signoff run --early`` on ``5_grt.odb``
passes lock, sdc, constrained and exceptions (37,866 timed endpoints, two
exceptions), and the CI flow (global placement of the same RTL) passes the
floorplan and scan check, the constraint, macro and supply checks, and the
scan shift simulation of its netlist.

Next steps for the routing: fewer wires on Metal3 near the pins (a wider pin
span on the east edge), a Metal2 adjustment that leaves more pin access, or
a lower starting utilization; judge them at global route by the Metal3
usage before starting detailed routing again.
