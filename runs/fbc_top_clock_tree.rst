Top clock tree on the engine views from its tree stage
======================================================

This run is not valid as a layout: the top's floorplan stage had not been
redone when the engine grew from 1,157.76 to 1,343.04 um, because the
engine's LEF was not among the floorplan's inputs. The die of 4,723.68 x
2,952.18 um was sized for the smaller engine, so the four engines overlap
the strips and each other. The LEF is now an input of the floorplan stage.
The findings below on clock gates, rebuffer chains and the scan enable do
not depend on that, and the flat timing figures are kept as a record of the
method, not of the design.

This run took the top of commit 3998399 (RTL with the first squelch gating
change) from placement through the clock tree, with the engine views written
from the engine's tree stage (``make abstract ABSTRACT_SOURCE=5_cts``), and
started global routing. It ran ``make cts BLOCK=fbc_top THREADS=6`` in a
checkout pinned at commit 8ada28c, so that RTL edits in the working tree did
not restart it.

.. code-block:: text

    place: setup_wns_ns -0.601
    place: setup_tns_ns -20.25
    cts: setup_wns_ns -1.226          (first tree)
    eco: 57 rebuffer cells in chains  (second tree, chains removed)
    cts: setup_wns_ns -1.195
    cts: setup_tns_ns -169.54
    cts: hold_wns_ns 0.017

Placement missed by 0.601 ns in the RX analysis's bin output path (35 gates
from ``transform_valid[3]`` through the operand selects and a five-operand
sum). That path was rewritten in carry-save form with its selects registered
a cycle ahead; a trial placement of that RTL put the bin outputs at +0.23 ns
and left ``ref_ready`` at -1.06 ns as the worst endpoint.

The first tree left a configuration path 3 ns late behind a chain of 26
``rebuffer`` cells from the setup repair. The flow now takes such chains out
after each setup repair of the top (``flow/fbc_top/repair.tcl``), which
halved the TNS. The remaining misses are structural:

- The tree builder balanced the engine clock pins against the engines' 2.1 ns
  insertion delay with 386 delay buffers, so the top's registers are clocked
  at up to 5.7 ns, while the root clock gates sit early in the tree (2.6 ns).
  Enables launched from late registers into early gates lose about 3 ns
  (``u_gate_rx_analysis`` at -0.79 ns, inferred gates at up to -1.19 ns).
- ``rx_valid`` drives an inferred gate's enable across the die, through a
  ``nor2_2`` with a 1.29 ns slew.

The scan enable was held at 0 in the top's functional constraints, so no
stage buffered it, and global routing warned of one net with 11,876 pins.
The functional constraints now leave the test ports free, as the engine's
do. Global routing ran for 75 minutes on one core without finishing and was
stopped, since the netlist was two RTL changes old by then.

The own checks on this database (engine and top at their tree stage,
parasitics estimated from placement, so every figure is an estimate):

=========================================  ===============  ===============
Figure                                     slow corner      fast corner
=========================================  ===============  ===============
flat setup WNS, ns                         -2.200           +0.166
flat hold WNS, ns                          -0.798           -0.630
setup WNS on the engine views, ns          -1.195           +0.699
hold WNS on the engine views, ns           +0.088           +0.017
mean clock arrival, top registers, ns      5.509            2.774
mean clock arrival, engine registers, ns   6.848            3.561
engine's own insertion (mean), ns          2.499            1.200
engine view ``max_clock_tree_path``, ns    2.101            0.926
=========================================  ===============  ===============

The engine registers are clocked 1.3 ns after the top's at the slow corner,
so every engine boundary misses hold by up to 0.80 ns in flat timing and
the engine's ``res_valid`` misses setup into the synthesis feed by up to
2.0 ns, while the top's own timing on the engine views shows neither. 0.4 ns
of the offset is the view's insertion delay (2.101 ns) against the engine's
own mean (2.499 ns); the rest comes from the tree builder's balance of the
engine pins. The next tree must place the engine clock pins by the measured
insertion, not the view's, and be judged with flat timing.
