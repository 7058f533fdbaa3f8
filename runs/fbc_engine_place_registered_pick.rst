Engine placement with the registered pick
=========================================

The engine RTL now registers the choice of the next multiply-accumulate
step and selects the operands in the following cycle from one-hot selects
(see the engine document, section Unit pipeline). The port behaviour is
the same cycle by cycle in every engine scenario. This run synthesized
that RTL and placed it on a core sized at 48% of the cell area, after the
first route attempt (``fbc_engine_first_route.rst``). It ran ``make place
BLOCK=fbc_engine THREADS=8``, with the setup repair still bounded to two
passes.

.. code-block:: text

    synth: cells_without_buffers 51102
    synth: logic_cells 45197
    synth: flops 7133
    synth: clock_gates_inferred 97
    floorplan: cell area 851115 um2 at 48% gives a core side of 1334.3 um and a die side of 1343.04 um
    place: setup_wns_ns 0.017
    place: setup_tns_ns 0.00
    place: hold_wns_ns 0.088
    place: buffers 6008
    place: utilization 0.507

Every endpoint meets setup at the slow corner with ideal clocks, 5% late
derate and 225 ps of uncertainty. The worst path is the scan enable port
(4.125 ns of input budget) into the test enables of all 7,133 scan flops,
which the functional mode of sign-off holds at 0. The reset port meets
recovery with 0.184 ns to spare through its test bypass.

==========================  ==================  ==================
Figure                      Dynamic pick        Registered pick
==========================  ==================  ==================
setup WNS, ns (placement)   -8.912              +0.017
setup TNS, ns (placement)   -6,509.31           0.00
flops                       5,297               7,133
cells without buffers       52,851              51,102
buffers after placement     19,007              6,008
core utilization (start)    0.58                0.48
placed utilization          0.715               0.507
die side, um                1,157.76            1,343.04
==========================  ==================  ==================

The registered pick added 1,836 flops but took 13,000 repair buffers
away. With the buffers gone, the 48% start leaves more room than routing
needs; the die was kept for this pass so that the top's floorplan did not
move again.
