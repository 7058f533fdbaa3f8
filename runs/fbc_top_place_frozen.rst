Top placement of the frozen RTL
===============================

This run synthesized and placed the top of the frozen RTL (commit cecae8b)
on a floorplan redone for the 1,343.04 um engine, with the engine views of
its tree stage. It ran ``make place BLOCK=fbc_top THREADS=7`` with the test
ports left free in the functional constraints, and the legalizer's reach
widened to the die.

.. code-block:: text

    synth: cells_without_buffers 87764
    synth: logic_cells 75154
    synth: flops 11911
    floorplan: die 5316.48 x 3322.62 um, aspect 1.600
    floorplan: spine 2550.08 x 2716.08 um, centre band 360.00 um, bank stack 998.06 to 2503.38 um
    place: setup_wns_ns -1.549
    place: setup_tns_ns -4382.01
    place: hold_wns_ns -0.470
    place: utilization 0.091

With the test ports free, the scan enable is timed at 7.5 ns from its
3.8 ns input budget to all 11,911 scan flops and the engine pins across a
5.3 mm die, and so are ``rst_n`` and ``test_mode`` into the engines; those
paths make most of the TNS. The functional constraints hold the test ports
at 0 again, as sign-off's functional mode does, and the same database
timed with them (one OpenROAD session, placement parasitics, slow corner)
reads:

.. code-block:: text

    wns max -0.821
    tns max -42.378
    task_valid[0]$_DFF_PN0_/D          -0.82
    e_data[31]$_DFF_P_/D               -0.66
    ref_ready (output)                 -0.65
    u_scheduler.engine_used[0]$_DFFE_PN0P_/D   -0.62
    e_band[3]$_DFF_PN0_/D              -0.58
    u_rx_ingress.head_tag$_DFF_PN0_/D  -0.53

The analysis bin outputs no longer appear. The top misses the target of
-0.375 ns by 0.45 ns in the scheduler's task issue, the engine residual
into the synthesis feed (``e_data``, ``e_band``) and the ``ref_ready``
port. These need RTL changes after the freeze, with this report as their
reason, or a placement whose repair is not spent on scan paths. The scan
enable still needs a buffer tree that the flow builds while sign-off holds
the port at 0; neither SDC setting gives both.

==========================  ===========================  ====================
Figure                      top_cts1 place               this run
==========================  ===========================  ====================
RTL                         3998399                      cecae8b (frozen)
die, um                     4723.68 x 2952.18 (invalid)  5316.48 x 3322.62
setup WNS, ns (held test)   -0.601                       -0.821
setup TNS, ns (held test)   -20.25                       -42.38
cells without buffers       84,741                       87,764
==========================  ===========================  ====================
