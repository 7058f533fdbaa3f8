# feldspar-fbc

feldspar-fbc is the subband feedback canceller of an on-frequency cellular
repeater, in the IHP SG13G2 process at 133.33 MHz. Two polyphase analysis
filterbanks split the received stream and the delayed transmit reference
into 16 complex subbands at 1.92 Msps. Four engines run a second-order
affine-projection filter on up to 12 active subbands and return the
residual, and a synthesis filterbank rebuilds it into the output stream.
The top, `fbc_top`, holds the filterbanks, scheduler, crossbar, four
memory banks and 11 SRAMs; the engine partition, `fbc_engine`, is
hardened once and placed four times.

![Top placed around the engine at 58% (global route)](runs/fbc_top_58_placed.png)

The design is **not signed off**. The RTL is frozen at commit cecae8b (see
below): it passes all 12 runs of its testbench against the bit-exact model,
the mutant and coverage bars at the top, and the four-state reset and scan
shift simulations. Synthesis now joins the inferred clock gates' test enable
to `scan_en` (the root gates keep `test_mode`), keeps register arrays as the
RTL writes them, and maps with a fixed wire-load model; the engine's checks
arm only after its reset. On the synthesized netlists every gate-level run
passes at both levels, the test-mode runs included.

The engine starts at the specification's 58% (die 1,191.84 um, 1.42 mm2;
runs/fbc_engine_start58.rst): six attempts were judged at global route, and
the tree taken keeps clock slew under 117 ps at the typical corner with an
insertion delay of 2.18 to 2.75 ns (mean 2.52 ns) against a budget of 2.4 ns.
With signals on Metal2 to Metal4, detailed routing left 9,648 violations
after nine passes and was stopped; with Metal1 opened as well (the setup
now: -0.060 ns setup and +0.050 ns hold at global route, no overflow) it had
12,542 after four passes against 18,338 and had not ended. The engine at 58%
therefore has no clean route yet. The routed engine of the first full
pass (45.5% start, die 1,343.04 um) had one whole sign-off run after its eco
stage (runs/fbc_engine_signoff.rst, last section): 23 checks pass, drc and
slack among them, and clock slew, the rtl register pairing, the test-mode
gate-level pair and the mutants were open.

The top is placed again on the engine at 58% (die 4,832.64 x 3,020.22 um,
14.60 mm2, against the goal of 15.7 mm2). The third routed top, on the
first pass's engine, has had one whole sign-off run with every check in
both modes (SIGNOFF OPEN, runs/fbc_top_signoff.rst): it misses setup by
3.082 ns and hold by 0.551 ns, from a clock tree whose gated branches sit up
to 1.7 ns apart (runs/fbc_top_clock_gates.rst). A clock tree built to the
insertion plan (trunk to root gates beside the engines, gates at their
registers' centroid, every branch balanced to the engines' registers) has
been built and measured on that placement (runs/fbc_top_clock_plan.rst) and
is not yet routed.
The table gives each target
against its latest measurement and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Saturated RX rate | >= 15.36 Msps | 18.71 Msps | bench run workload, sat pace (signoff bench, commit f0501ec) |
| RX sample to residual | <= 5000 ns | 4972.5 ns worst over the runs, 4590 ns at saturation | same bench |
| Reference one sample late | 5000 ns + its delay | 4995.0 ns | bench run late_ref |
| Bank latency, all 16 pairs | equal, <= 7 cycles | 6 cycles on every pair | tests/bank_latency |
| Mutants caught (top) | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | top sign-off run, runs/fbc_top_signoff.rst; runs/mutant_survivors.rst |
| Mutants caught (engine) | 85% | 25 of 30 (83.3%) with the engine stream testbench, 24 of 30 by the design's bench alone, 4 proved equivalent; 16 of 20 in control (listed miss) | CI step signoff_engine_function; runs/fbc_engine_mutant_survivors.rst (section "Stream testbench") |
| Line and branch coverage | >= 90% at each level | top 99.7% / 99.5%, engine 99.7% / 99.5% | CI steps signoff_*_function |
| Engine setup after placement, slow corner | WNS >= -0.375 ns | +0.002 ns, TNS 0, 58% start, with scan chains (ideal clocks, estimates) | runs/fbc_engine_start58.rst |
| Engine after the clock tree and global route | | +0.005 ns after the tree, -0.060 ns (hold +0.050 ns) at global route, 58% start, Metal1 to Metal4, estimates | runs/fbc_engine_start58.rst |
| Engine clock insertion, slow corner | <= 2.4 ns | 2.183 / 2.521 / 2.751 ns (min, mean, max) at global route, estimates | runs/fbc_engine_start58.rst (section "Clock insertion") |
| Die area | engine <= 1.55 mm2, top <= 15.7 mm2 | engine 1.42 mm2 (58% start, not yet routed; the routed engine of the first pass 1.80 mm2), top 14.60 mm2 (placed; the third routed top 17.66 mm2) | runs/fbc_engine_start58.rst, runs/fbc_top_clock_plan.rst |
| Engine routed, slow corner, extracted | WNS >= 0, hold >= 0 | first pass's engine (45.5% start): setup +0.0346 ns, hold +0.0323 ns, recovery met, in the whole sign-off run after the eco stage (before it: setup -0.144 ns, recovery -0.098 ns); 0 routing violations, 0 antenna nets | runs/fbc_engine_signoff.rst (last section), runs/fbc_engine_eco.rst |
| Top setup after placement, slow corner | WNS >= -0.375 ns | -0.002 ns, TNS 0 (ideal clocks, estimates) on the 14.60 mm2 die with the engine at 58% | runs/fbc_top_clock_plan.rst |
| Top routed, extracted | WNS >= 0, hold >= 0 | setup -3.082 ns, hold -0.551 ns slow, -0.262 ns typical, -0.245 ns fast in sign-off's checks (third routed top, finished with the engine after its antenna stage); -2.456 ns, TNS -195 ns on the flow's extraction | runs/fbc_top_signoff.rst, runs/fbc_top_third_route.rst |
| Engine cells | 49,000 planned (locked size bar 1.5 times) | 48,536 without buffers (TAPS 6), 6,975 flops | synthesis of commit 52a4cb6, build/synth/fbc_engine.cells |
| Top cells | 76,000 planned (locked size bar 1.5 times) | 74,969 logic cells (87,723 without buffers), engines excluded | synthesis of commit 52a4cb6 |
| Engine last residual of a frame | <= 62 cycles after slot 0 | up to 68 cycles (listed miss) | tests/engine |
| Idle power ratio | <= 15% | 8.85% (second routed top with the routed engine of run 9, extracted; activity from the RTL); 5.08% (synthesized netlists), estimates | runs/own_checks_routed.rst, runs/own_checks.rst |
| Four-state reset, scan shift | no unknown control output; every chain intact | pass (RTL); all 14 chains intact on the second routed top with the placed engine | runs/own_checks.rst, runs/own_checks_routed.rst |
| Flat timing across the levels | met | not met: setup -2.456 ns, hold -1.095 ns slow and -0.621 ns fast (third routed top with the engine after its antenna stage); the engine views it was balanced against had no wire delay | runs/own_checks_third_top.rst |
| Routing, GDS, DRC, LVS, IR drop, whole sign-off | sign-off | engine (after its eco stage): routed clean, GDS, whole run recorded, SIGNOFF OPEN: 23 pass (drc, slack, routing, LVS, antenna, IR drop, power 62.58 mW), open and listed: clocks (slew), rtl, gatesim, mutants; the top below carries the engine before the eco stage (its whole run: 21 pass); top (third, with that engine): one whole run, every check, both modes, recorded, SIGNOFF OPEN: 23 pass (drc, routing, antenna, IR drop, power 438.8 mW, mutants), open and listed: lvs (the engine inside is not signed off), gatesim, size, slack, clocks, electrical, levels | runs/fbc_engine_signoff.rst, runs/fbc_top_signoff.rst (section "One whole run") |

Misses that the checks of every landing see stand in `signoff/pending`.
Timing figures before routing rest on estimated parasitics and are
estimates.

**RTL freeze.** The RTL is frozen at commit cecae8b. After the freeze an
RTL change needs a reason from a report, a review or a failing test, named
in its commit. Two changes have been made since: commit f0501ec registers
`rx_ready`, `ref_ready` and the engines' residual ports at the top, for the
placed top's setup misses (design review row S11), and commit 6638e86 arms
the engine's simulation checks only once its reset has been seen, for the 11
gate-level runs of the routed top that failed from one random start.

Test command: `scripts/ci.sh`

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the test-case generator |
| tests/ | generated cases, unit tests, bank-latency test |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library, stage scripts, per-block setup, floorplan, clock and ECO files |
| scripts/ | own checks and the CI driver |
| signoff/ | sign-off configurations, locked limits, pending misses |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs, run records and pictures |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, GNU make and Tcl, the IHP
SG13G2 kit in `$PDK_ROOT` and the flow platform in `$FLOW_HOME`. Sign-off is
the installed `signoff` command; only its SIGNOFF PASS counts as signed off.
`.ci/run` installs the Debian packages it can and stops if a tool is
missing.

## Building

`make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`,
`make grt`, `make route`, `make route_eco`, `make antenna`, `make eco`, `make finish`, `make gds` and `make abstract` build
one level in build/BLOCK (`BLOCK=fbc_engine`, the default, or `BLOCK=fbc_top`),
and `make handoff` writes its hand-off views to build/handoff/BLOCK: GDS, LEF,
Liberty at the slow, typical and fast corners, the netlist, SPEF at the slow and
fast extremes and SDC by mode, with the engine's netlist and SPEF beside the
top's and a checksum manifest. `make handoff-check` compares the engine's
Liberty arcs with its own routed timing, the LEF's pins with the database and
the GDS's top cell and layers with the kit (runs/handoff.rst); the SDC files
source the helper procedures of the `signoff` command, so a reader of the
views needs that command too. `make -k signoff` builds both levels from a clean
checkout to GDS, runs `signoff run` on each with `--record`, and then the
own checks (`make own-checks`: bank latency, floorplan checks, `reset-x`,
`scan-shift`, `flat-timing`, `clock-skew`, `idle-power`). A stage is rebuilt
when the content of its inputs changes. `scripts/ci.sh` runs the checks of
every landing. Set `THREADS` for the OpenROAD stages; the runs recorded here
used 3 to 12. Detailed routing keeps `6_route_drt.odb` ahead of antenna repair,
and skips antenna repair when it leaves violations. `make route_eco` then takes
the wires of the nets that those violations name off the routed database and
routes them again with every other wire kept (`6_route_eco.odb`). `make antenna`
then repairs antennas with every placed cell locked: each round puts diodes into
free sites beside the gates and reroutes only the nets that gained one, and a
net that its diodes do not mend is split by a buffer halfway between its driver
and the gate (`6_antenna.odb`). `make eco` times that database as sign-off does
(extracted in a child session, the slow corner's capacitance times 1.12 and the
fast one's times 0.88, the constraints read after the parasitics), puts a buffer
ahead of each clock gate whose registers arrive more than 0.25 ns (engine) or
0.45 ns (top) before the registers' mean, upsizes the slowest cell of each path under 0.03 ns where the
block misses by at most 0.3 ns, grows a port pin that no wire joins to its
minimum area, reroutes only the touched nets, routes the nets of any violation
that leaves again, and repairs the antennas that the reroute breaks
(`6_eco.odb`, which the finish stage reads). `make BLOCK=fbc_engine
abstract_plan` writes the engine's planning views from its global route
(build/fbc_engine/abstract_plan); the top's floorplan, placement, tree, global
route and detailed route read those, and its finish stage, sign-off and
hand-off read the routed engine's views (`make abstract`), so the top can be
placed while the engine routes.
