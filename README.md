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
the mutant and coverage bars at both levels, and the four-state reset and
scan shift simulations. The top routes to 0 violations and 0 antenna nets
and streams out to GDS, but its second routed database reads setup
-2.805 ns and hold -0.363 ns on its extracted parasitics, from a clock tree
that spreads its registers over 2.1 ns. The engine with its scan chains
reaches global route at -0.125 ns and +0.098 ns hold, but its detailed route
leaves 441 violations in three small windows, so the top still carries the
engine's views and GDS without scan chains. No whole sign-off run has
finished at either level: the top's ran out of memory beside other runs,
and a run of every check but the DRC deck passed 20 checks and failed
slack, clocks, electrical, crossings, constrained, lvs, levels and record
(runs/fbc_top_second_route.rst).
The table gives each target
against its latest measurement and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Saturated RX rate | >= 15.36 Msps | 18.71 Msps | bench run workload, sat pace (signoff bench, commit f0501ec) |
| RX sample to residual | <= 5000 ns | 4972.5 ns worst over the runs, 4590 ns at saturation | same bench |
| Reference one sample late | 5000 ns + its delay | 4995.0 ns | bench run late_ref |
| Bank latency, all 16 pairs | equal, <= 7 cycles | 6 cycles on every pair | tests/bank_latency |
| Mutants caught (top) | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | runs/mutant_survivors.rst |
| Line and branch coverage | >= 90% at each level | top 99.7% / 99.5%, engine 99.7% / 99.5% | CI steps signoff_*_function |
| Engine setup after placement, slow corner | WNS >= -0.375 ns | +0.016 ns, TNS 0, with scan chains (ideal clocks, engine estimates) | runs/fbc_engine_scan_route.rst |
| Engine after the clock tree and global route | | -0.018 ns after the tree, -0.125 ns (hold +0.098 ns) at global route, with scan chains (estimates) | runs/fbc_engine_scan_route.rst |
| Engine routed, slow corner, extracted | WNS >= 0 | not routed with scan yet: 441 violations after 25 detailed-route passes (run 10d); -0.679 ns in a stopped sign-off run on an earlier database without scan chains | runs/fbc_engine_scan_route.rst |
| Top setup after placement, slow corner | WNS >= -0.375 ns | +0.001 ns, TNS 0 (ideal clocks) | runs/fbc_top_route_floorplan.rst |
| Top routed, extracted | WNS >= 0, hold >= 0 | setup -2.805 ns, TNS -687 ns, hold -0.363 ns (second routed top) | runs/fbc_top_second_route.rst |
| Engine cells | about 15,000 (locked size bar 30,000) | 48,687 without buffers (TAPS 6) | runs/fbc_engine_full_pass.rst |
| Top cells | about 16,000 (locked size bar 32,000) | 87,657 without buffers (74,903 logic cells), engines excluded | runs/fbc_top_place_registered.rst |
| Engine last residual of a frame | <= 62 cycles after slot 0 | up to 68 cycles (listed miss) | tests/engine |
| Idle power ratio | <= 15% | 8.85% (second routed top with the routed engine of run 9, extracted; activity from the RTL); 5.08% (synthesized netlists), estimates | runs/own_checks_routed.rst, runs/own_checks.rst |
| Four-state reset, scan shift | no unknown control output; every chain intact | pass (RTL); all 14 chains intact on the second routed top with the placed engine | runs/own_checks.rst, runs/own_checks_routed.rst |
| Flat timing across the levels | met | not met: setup -2.805 ns, hold -0.597 ns (second routed top, engine of run 9) | runs/own_checks_routed.rst |
| Routing, GDS, DRC, LVS, IR drop, whole sign-off | sign-off | top routed clean and streamed out (with the engine GDS without scan chains); top DRC deck not finished after 2 hours; top sign-off without DRC: routing, antenna, grid, IR drop (ideal supplies), placement, macros pass, LVS stops at the unsigned engine; engine with scan not routed; no whole run finished at either level | runs/fbc_top_second_route.rst, runs/fbc_engine_scan_route.rst |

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
`make grt`, `make route`, `make finish`, `make gds` and `make abstract` build
one level in build/BLOCK (`BLOCK=fbc_engine`, the default, or `BLOCK=fbc_top`),
and `make handoff` copies its GDS, LEF, Liberty, netlist, SPEF and SDC to
build/handoff/BLOCK. `make -k signoff` builds both levels from a clean
checkout to GDS, runs `signoff run` on each with `--record`, and then the
own checks (`make own-checks`: bank latency, floorplan checks, `reset-x`,
`scan-shift`, `flat-timing`, `clock-skew`, `idle-power`). A stage is rebuilt
when the content of its inputs changes. `scripts/ci.sh` runs the checks of
every landing. Set `THREADS` for the OpenROAD stages; the runs recorded here
used 3 to 12. Detailed routing keeps `6_route_drt.odb` ahead of antenna repair.
