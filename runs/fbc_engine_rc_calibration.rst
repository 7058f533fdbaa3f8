Engine parasitic estimates against extraction
=============================================

The engine of run 9 (record "Engine routing with padded cells", no scan
chains) read setup -0.066 ns at the slow corner on the global-route
estimate and -0.679 ns in a stopped sign-off run on extracted parasitics.
This record compares the flow's estimate with sign-off's extraction on that
routed database, and sets the engine's estimates from it.

Measurement
-----------

``flow/stages/rc_compare.tcl`` (the first form of it, with the kit's layer
RC) read ``6_final.odb`` of run 9 with the slow Liberty and the functional
constraints, and sampled every 50th signal net with a plain name (936 nets).
It read each net's wire capacitance on the placement estimate and on the
SPEF that sign-off extracted with the kit's OpenRCX rules
(``parasitics/slow_1p08V_125C.spef``):

.. code-block:: text

    calib: 936 nets
    wns max 0.000          (placement estimate: setup met)
    wns max -0.679         (sign-off's SPEF)
    sum est 6.9219 ext 8.49221 ratio 1.22686 mean ratio(>2fF) 1.21284 448

The extracted wire capacitance is 1.23 times the estimate over the sample,
and 1.21 times on average over the 448 nets above 2 fF. Sign-off's SPEF
gives its capacitances in units of 1.12 pF at the slow corner, and the
figures above include that factor.

The resistances differ the other way. The platform's layer resistances are
2.54 ohm/um on Metal2, 1.54 on Metal3 and 0.63 on Metal4, where the
technology LEF's sheet resistance over the minimum width gives 0.515 on
Metal2 to Metal5; a 0.085 pF net of the SPEF (about 400 um) has 265 ohms in
all. Sign-off's extraction takes 20 ohms a cut for Via1 to Via4 (the
technology LEF's figure), where the platform's estimate takes 2.

The worst setup path of the engine with scan chains at global route (run 10
before this change, -0.467 ns) ran through a ``buf_1`` that drove 0.337 pF,
over the cell's 0.3 pF limit, at a slew of 2.1 ns: placement had repaired
slew and capacitance on Steiner lengths, and global routing made the net
longer without a repair after it.

Changes
-------

* The engine's ``read_kit_rc`` (in its setup) takes the kit's layer and
  wire capacitances 1.2 times, the LEF's resistance per um of
  minimum-width wire, and Via1 to Via4 at 20 ohms. Every engine stage
  uses it.
* Global routing repairs slew and capacitance (``repair_design`` with 10%
  margins) on the routed wire lengths before setup repair, and the engine
  limits slew to 1.0 ns in the flow (the kit allows 2.5 ns). Sign-off reads
  the constraints as written.
* The engine's setup repair at global route keeps 0.1 ns to spare.

Global-route detours
--------------------

The first rerun with these estimates (run 10a) read -0.018 ns setup and
+0.100 ns hold at the tree stage, but -1.773 ns on the global-route estimate
before repair, and -1.557 ns setup and -0.572 ns hold after it. Global
routing had no overflow and a wire length of 5.11 m against a placed HPWL of
3.56 m, yet single nets went round long detours: ``place23687`` (a
``buf_2``) drove 0.553 pF on the routed estimate and 0.137 pF on the
placement estimate, for loads 600 um apart, and clock branches detoured
enough to open 0.88 ns of skew between neighbouring scan flops at the fast
corner. Metal2 was at 62% of its halved capacity and Metal4 at 30%.

``global_route -verbose`` on that tree-stage database, read at both corners
(scratch script, not committed), with two sets of layer adjustments:

==================================  =========  ==========  =========  ========  ========
Held back (Metal2, Metal3, Metal4)  WNS, ns    TNS, ns     hold, ns   Metal2    Metal4
==================================  =========  ==========  =========  ========  ========
0.50, 0.05, 0.15                    -1.773     -809.0      -0.766     62.0%     30.3%
0.25, 0.05, 0.05                    -0.844     -536.5      +0.051     55.7%     13.7%
==================================  =========  ==========  =========  ========  ========

Both had no overflow. The rerun with 0.25, 0.05 and 0.05 (run 10b) ended
global route at -0.171 ns and +0.097 ns hold, but its detailed route
crowded Metal2 and converged slowly; it was stopped after ten passes (7
threads, 15:59 to 18:10):

.. code-block:: text

    violations after each pass: 62381 43095 40592 14191 10025 7949 6718 5754 5066 4226

Run 9, with half of Metal2 held back, had 22,992 after the first pass and
1,535 after the tenth. Run 10c holds back 0.40, 0.05 and 0.05 and ended
global route at -0.125 ns setup (TNS -0.78 ns) and +0.098 ns hold; the
engine keeps these adjustments.

The figures of the rerun are in the record of the engine's full pass.
