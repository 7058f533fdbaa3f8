Slow clock-gate output and useful skew at the top
=================================================

Run top_v11 (record "Filterbanks on their side of the bank stack") routed
clean and finished at -0.341 ns setup and +0.030 ns hold on the flow's
extraction. This record gives its sign-off, the cause of its two misses, and
the eco stage's answer.

Sign-off of top_v11
-------------------

``signoff run signoff/fbc_top.toml --only slack,clocks,electrical -j 4`` on
top_v11's final database, with the engine views from engine_v2's detailed
route as it ended. Verdict SIGNOFF FAIL.

=============  ==============  ===================================================
group          items passed    what failed
=============  ==============  ===================================================
electrical     19 of 19        (1,286 s)
slack          41 of 42        setup at func/slow_1p08V_125C: -0.34136 ns, 15 of
                               26,006 endpoints (``rx_bin_data[16]`` to ``[30]``),
                               TNS -2.703 ns; worst path
                               ``u_rx_analysis.group_part_re[125]`` to
                               ``rx_bin_data[26]``; hold +0.030411 ns
clocks         9 of 11         port skew at func/slow_1p08V_125C: 0.6031 ns
                               against 0.5 ns (``u_rx_analysis.held_part_im[3][26]``
                               clocked at 5.199 ns against a mean of 4.595 ns; 2 of
                               184 port registers over, scan-chain ends that drive
                               ``scan_out``) (1,804 s)
=============  ==============  ===================================================

Clock-pin slew passed at the typical corner, so the eco stage's split of the
slow clock nets by distance (commit 183c41b) answered top_v9's slew miss.

Cause of both misses
--------------------

A probe on top_v11's final database at the slow corner found one clock gate
far slower than the rest: ``u_gate_rx_analysis.u_cell``, the
``sg13g2_slgcp_1`` of the receive filterbank, drove 0.205 pF at 1.290 ns of
output slew and 1.215 ns of delay, and the ``clkbuf_0_rx_analysis_clk`` after
it took 0.521 ns more. The receive filterbank's registers therefore arrived
at 5.2 to 5.5 ns against a mean of about 4.8 ns. That late launch is the
start of the worst setup paths, and the two late scan-chain ends are the
port skew miss. The next slowest gate, ``_303259_``, was at 0.618 ns; every
other gate was under 0.28 ns.

The ``rx_bin_data`` registers at the end of the worst paths kept 3.5 to
5.2 ns of setup slack on their outputs and 0.34 to 0.53 ns of hold on their
data inputs at the fast corner, so a later clock there costs nothing
elsewhere. The worst path itself carries over 7 ns of data across the die
through ``buf_16`` wire buffers, with 0.4 ns of clock reconvergence
pessimism removed.

The eco stage's answer (commit 02f4d78)
---------------------------------------

- A clock gate whose output slew at the slow corner is over
  ``eco_gate_drive_slew_ns`` (the top: 0.4 ns) gets a ``sg13g2_buf_16``
  beside it that drives its whole output net.
- The port skew passes, which delay early gated branches, run again in each
  round after the first on that round's extraction.
- From round ``eco_useful_skew_round`` (the top: 2), a flop whose data input
  still misses after the sizing passes, with 1.0 ns of setup slack on its
  output and 0.25 ns of hold on its data input, gets a ``sg13g2_buf_2`` and a
  ``sg13g2_dlygate4sd1_1`` before its clock pin, in groups of up to four.
  In a probe on top_v11's final database (the new nets unrouted) this took
  the worst setup slack from -0.341 to -0.056 ns, with all 15
  ``rx_bin_data`` registers skewed.
- A setup pass by delay that lowers the worst slack is undone.

A first trial of the whole stage on top_v11's antenna database (6 threads)
buffered both slow gates (1.290 and 0.616 ns) and split 9 clock nets; the
machine was replaced before its first round ended, so it has no result.

Rebuild on the memory-pass engine (run top_v12)
-----------------------------------------------

Run top_v12 is the top's flow of commit d629b54 from synthesis (7 threads),
on the planning views of run engine_v3 (the engine with Yosys's memory pass,
written from its global route), with the same RTL as top_v11.

==============================  ===========  ===========  =========
Stage (flow's estimates)        setup WNS    setup TNS    hold WNS
==============================  ===========  ===========  =========
placement (ideal clocks)        -0.022 ns    -0.03 ns     -0.559 ns
tree                            -0.976 ns    -63.73 ns    +0.065 ns
global route                    -1.057 ns    -264.56 ns   -0.270 ns
==============================  ===========  ===========  =========

- Tree: engine pins at 1.863 ns, the views' insertion 2.669 ns (top_v11a:
  2.955 ns), register target 4.532 ns, 10,520 of 12,272 sinks within
  0.25 ns of it (top_v11a: 11,746). Setup repair there started at
  -5.387 ns on the enable of a clock gate, ``_303408_/GATE``, whose
  enable comes from ``rx_sample_data`` through 18 cells (6.68 ns with ideal
  clocks at placement).
- Global route: -2.817 ns (TNS -781.9 ns) before repair, -1.599 ns after
  the design repair, -0.880 ns after setup repair (top_v11: -0.316 ns), then
  hold repair to -0.135 ns and -0.270 ns after the antenna repair and the
  legalization. No overflow (Metal2 25.21%, Metal3 31.60%).
- A probe on the global-route database (the router's parasitics) put the
  receive filterbank's gate ``u_gate_rx_analysis.u_cell`` at 0.997 ns of
  output slew at the slow corner, over the eco stage's 0.4 ns, and two
  other gates at 0.364 and 0.324 ns, under it.

Its detailed route (7 threads) ended at 0 violations after 5 passes (25,461 3,730 2,365 11 0; top_v11 took five). Antenna repair rounds started with 15, 1, 0 nets over the ratio; the router's passes after the diodes read 238 31 13 0 15 0, and the stage was stopped in its last antenna round for the landing. The eco stage with the gate drive and useful skew has therefore not
yet run on a routed top, and top_v12 has no sign-off.
