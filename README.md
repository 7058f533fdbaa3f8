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

![Placed top](runs/fbc_top_placed.png)

The design is **not signed off**. The RTL is frozen at commit cecae8b (see
below): it passes all 12 runs of its testbench against the bit-exact model,
the mutant and coverage bars at the top, and the four-state reset and scan
shift simulations. The engine is placed at a density of 0.53, routed, cleared
of its last routing violations by the route_eco stage and of its antenna
violations by the antenna stage (runs/fbc_engine_density.rst), and then timed
and edited by the eco stage as sign-off times it (runs/fbc_engine_eco.rst). Its
whole sign-off run after the eco stage (runs/fbc_engine_signoff.rst, last
section, recorded in `runs/signoff.csv`) passes 23 checks, drc, slack (setup
+0.035 ns, hold +0.032 ns), routing, LVS, antenna, IR drop and power among
them, and leaves open clock slew (207.8 ps on 12 pins), the rtl register
pairing, the test-mode gate-level pair and the mutants (80%); that engine is not
yet carried by the top.
The third routed top, finished with the engine before the eco stage, has had
one whole sign-off run with every check in both modes (SIGNOFF OPEN: 23 checks
pass, the kit's DRC deck among them, and every miss is listed;
runs/fbc_top_signoff.rst). It misses
setup by 3.082 ns and hold by 0.551 ns, from a clock tree whose branches
sit up to 1.7 ns apart (runs/fbc_top_clock_gates.rst) and which was balanced
against engine views that, as found now, carried no wire delay
(runs/own_checks_third_top.rst); 11 gate-level runs stop on an engine assertion
at the first clock edge.
The table gives each target
against its latest measurement and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Saturated RX rate | >= 15.36 Msps | 18.71 Msps | bench run workload, sat pace (signoff bench, commit f0501ec) |
| RX sample to residual | <= 5000 ns | 4972.5 ns worst over the runs, 4590 ns at saturation | same bench |
| Reference one sample late | 5000 ns + its delay | 4995.0 ns | bench run late_ref |
| Bank latency, all 16 pairs | equal, <= 7 cycles | 6 cycles on every pair | tests/bank_latency |
| Mutants caught (top) | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | top sign-off run, runs/fbc_top_signoff.rst; runs/mutant_survivors.rst |
| Mutants caught (engine) | 85% | 24 of 30 (80%), 4 proved equivalent, and 15 of 20 in control; the six survivors change no engine port in scheduler-legal operation (listed miss) | whole engine runs after the antenna and eco stages, runs/fbc_engine_signoff.rst, runs/fbc_engine_mutant_survivors.rst |
| Line and branch coverage | >= 90% at each level | top 99.7% / 99.5%, engine 99.7% / 99.5% | CI steps signoff_*_function |
| Engine setup after placement, slow corner | WNS >= -0.375 ns | +0.016 ns, TNS 0, with scan chains (ideal clocks, engine estimates) | runs/fbc_engine_scan_route.rst |
| Engine after the clock tree and global route | | -0.001 ns after the tree, -0.169 ns (hold +0.095 ns) at global route, with scan chains (run 10g, estimates) | runs/fbc_engine_scan_route.rst |
| Engine routed, slow corner, extracted | WNS >= 0, hold >= 0 | setup +0.0346 ns, hold +0.0323 ns, recovery met, in the whole sign-off run after the eco stage (before it: setup -0.144 ns, recovery -0.098 ns); 0 routing violations, 0 antenna nets | runs/fbc_engine_signoff.rst (last section), runs/fbc_engine_eco.rst |
| Top setup after placement, slow corner | WNS >= -0.375 ns | +0.001 ns, TNS 0 (ideal clocks) | runs/fbc_top_route_floorplan.rst |
| Top routed, extracted | WNS >= 0, hold >= 0 | setup -3.082 ns, hold -0.551 ns slow, -0.262 ns typical, -0.245 ns fast in sign-off's checks (third routed top, finished with the engine after its antenna stage); -2.456 ns, TNS -195 ns on the flow's extraction | runs/fbc_top_signoff.rst, runs/fbc_top_third_route.rst |
| Engine cells | about 15,000 (locked size bar 30,000) | 48,687 without buffers (TAPS 6) | runs/fbc_engine_full_pass.rst |
| Top cells | about 16,000 (locked size bar 32,000) | 87,657 without buffers (74,903 logic cells), engines excluded | runs/fbc_top_place_registered.rst |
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
in its commit. One change has been made since: commit f0501ec registers
`rx_ready`, `ref_ready` and the engines' residual ports at the top, for the
placed top's setup misses (design review row S11).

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
and `make handoff` copies its GDS, LEF, Liberty, netlist, SPEF and SDC to
build/handoff/BLOCK. `make -k signoff` builds both levels from a clean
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
ahead of each clock gate whose registers arrive more than 0.25 ns before the
registers' mean, upsizes the slowest cell of each path under 0.03 ns where the
block misses by at most 0.3 ns, grows a port pin that no wire joins to its
minimum area, reroutes only the touched nets, routes the nets of any violation
that leaves again, and repairs the antennas that the reroute breaks
(`6_eco.odb`, which the finish stage reads). `make BLOCK=fbc_engine
abstract_plan` writes the engine's planning views from its global route
(build/fbc_engine/abstract_plan); the top's floorplan, placement, tree, global
route and detailed route read those, and its finish stage, sign-off and
hand-off read the routed engine's views (`make abstract`), so the top can be
placed while the engine routes.
