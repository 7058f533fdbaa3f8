Testbench, throughput, latency and size of the trial netlist
============================================================

These figures come from ``signoff run signoff/fbc_top.toml --only
lock,design,bench`` on the RTL of the trial netlist, from the engine's unit
test ``tests/engine/run_engine_test.py`` and from the project's synthesis
(``make synth``) with the slow-corner library.

Testbench
---------

All ten runs of the top-level bench pass against the reference model:

.. code-block:: text

    PASS  bench        13 of 13 items passed, 71 s
            pass run/case=workload,pace=sat: BENCH PASS
            pass run/case=workload,pace=spec: BENCH PASS
            pass run/case=plan_change,pace=spec: BENCH PASS
            pass run/case=workload,pace=random,stall,seed=7: BENCH PASS
            pass run/case=reset_a,pace=spec,reset_into=reset_b: BENCH PASS
            pass run/case=late_ref,pace=spec,late_ref: BENCH PASS
    figures: bench_rx_msps=18.713 bench_rx_to_residual_ns=4582.5
             bench_max_rx_to_residual_ns=4965 bench_late_ref_rx_to_residual_ns=4987.5

The saturated rate is 18.7 Msps against 15.36 required. The worst latency
over the runs is 4,965 ns (662 cycles) against 5,000 ns, in a run paced at
15.36 Msps. The first bench runs with back-to-back input measured 718
cycles, because the ports accepted samples up to two frames ahead of the
engines. The ingress units now accept a sample of frame f only once frame
f-1 is commanded, which gave 611 cycles at saturation and left the paced
runs unchanged.

The margin at 15.36 Msps is about 4 cycles. The engine delivers the last
residual of a frame up to 68 cycles after slot 0 against the 62 of its
contract (``tests/engine``, listed in ``signoff/pending``), and every
cycle it gains goes into that margin.

Size
----

=============  =====================  ============  ==========================================================
Unit           Cells without buffers  Flops         Note
=============  =====================  ============  ==========================================================
fbc_engine     52,851                 5,297         TAPS 6, after the rework for back-to-back frames
fbc_engine     41,873                 5,146         TAPS 6, first version (failed back-to-back frames)
fbc_analysis   21,893                 2,764         each of two
fbc_synthesis  20,646                 2,289
top units      about 10,400                         scheduler, crossbar, banks, configuration, ingress, egress
=============  =====================  ============  ==========================================================

The first engine version gave 38,432, 40,280, 41,873 and 43,121 cells at
TAPS 4, 5, 6 and 7 (``make engine-taps``). The tap count moves the size by
only 3% a tap, because the three slot contexts, the shifters and the
scheduling logic do not scale with it. TAPS stays at 6. TAPS 4 would come
nearest the planned 15,000 cells, but its schedule (T = 15) has not been
verified, and 6 keeps the latency limit with the second column ahead of the
residual. Both levels are far above the requirements' estimates (about
15,000 per engine and 16,000 at the top), which is why the engine's die
side is about 1,075 um instead of 645 um and the top grew to 4,470 x 2,793
um. The engine's 48,273 logic cells are also above 1.5 times the 30,000
cells of its limits, so the size check will fail at sign-off.
