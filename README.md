# feldspar-fbc

feldspar-fbc is the subband feedback canceller of an on-frequency cellular
repeater, in the IHP SG13G2 process at 133.33 MHz. Two polyphase analysis
filterbanks split the received stream and the delayed transmit reference
into 16 complex subbands at 1.92 Msps. Four engines run a second-order
affine-projection filter on up to 12 active subbands and return the
residual, and a synthesis filterbank rebuilds it into the output stream.
The top, `fbc_top`, holds the filterbanks, scheduler, crossbar, four
memory banks and 11 SRAMs. The engine partition, `fbc_engine`, is
hardened once and placed four times.

![Top at global route around the engine at 58% (run top58_grt)](runs/fbc_top_58_placed.png)

## State of the design

The design is **not signed off**. Neither level has a routed database at
its current floorplan, and the last whole sign-off runs end in SIGNOFF OPEN
at both levels.

The RTL passes all 12 runs of its testbench against the bit-exact model,
the mutant and coverage bars at the top, and the four-state reset and scan
shift simulations. The synthesized netlists of the current synthesis pass
every gate-level run at both levels, the test-mode runs included.
Synthesis joins the inferred clock gates' test enable to `scan_en` (the
root gates keep `test_mode`), keeps register arrays as the RTL writes
them, and maps with a fixed wire-load model.

The engine starts at the specification's 58% on a die of 1,191.84 um
(1.42 mm2). Its clock tree keeps the slew under 117 ps at the typical
corner, but its insertion delay is over the 2.4 ns budget. Detailed
routing has not yet ended clean. With signals on Metal2 to Metal4 it was
stopped at 9,648 violations after nine passes. With Metal1 opened as well,
it had 12,542 after four passes and was still running when it was
recorded. The engine's global route now holds 55% of Metal2 back, where
those runs held 40%, and no run record covers that setting yet. Until the engine at 58% routes, the routed engine of the first
full pass (45.5% start, die 1,343.04 um) stands in. Its whole sign-off run
after the eco stage passes 23 checks, drc and slack among them.

The top is placed, clock-tree built and globally routed around the engine
at 58% on a die of 4,832.64 x 3,020.22 um (14.60 mm2). It has not been
detail-routed. The last routed top is the third, built on the first pass's
engine. Its whole sign-off run checked every item in both modes and misses
setup by 3.082 ns and hold by 0.551 ns. Those misses come from a clock
tree whose gated branches sit up to 1.7 ns apart. The top's tree is now
built to the insertion plan, and on the 14.60 mm2 placement 12,059 of its
12,063 registers arrive within 0.25 ns of the engine registers' mean at
the tree stage.

## Targets and results

Each row gives the latest measurement of a target, the run that made it
and the commit that recorded it. Timing before routing rests on estimated
parasitics, and such figures are marked as estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Saturated RX rate | >= 15.36 Msps | 18.713 Msps | sign-off bench, run workload at saturated pace (runs/signoff.csv) | f0501ec |
| RX sample to residual | <= 5000 ns | 4,972.5 ns worst over the paced runs, 4590 ns at saturation | sign-off bench (runs/fbc_top_place_registered.rst, runs/signoff.csv) | f0501ec |
| Reference one sample late | 5000 ns plus its delay | 4,995.0 ns | sign-off bench, run late_ref (runs/fbc_top_place_registered.rst) | f0501ec |
| Bank latency, all 16 pairs | equal, <= 7 cycles | 6 cycles on every pair | CI step bank_latency (document Bank latency) | 720935d |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 in control | runs/fbc_top_signoff.rst, section "One whole run" | eb70c06 |
| Mutants caught, engine | 85% | 25 of 30 (83.3%) with the engine stream testbench, 24 of 30 by the design's bench alone, 4 proved equivalent, 16 of 20 in control (listed miss) | run mut2, runs/fbc_engine_mutant_survivors.rst, section "Stream testbench" | bba84a7 |
| Line and branch coverage | >= 90% at each level | top 99.7% and 99.5%, engine 99.7% and 99.5% | CI steps signoff_top_function and signoff_engine_function (engine also run mut2, the top's figure in no run record) | ef03780, bba84a7 |
| Engine setup after placement, slow corner | WNS >= -0.375 ns | +0.002 ns, TNS 0, 58% start, with scan chains, ideal clocks (estimate) | attempt E, runs/fbc_engine_start58.rst | 69d6a65 |
| Engine at global route, slow corner | no limit | -0.060 ns setup (TNS -0.14 ns), +0.050 ns hold, Metal1 to Metal4, 40% of Metal2 held back (estimate) | engine58_route_m1 (runs/runs.csv, runs/fbc_engine_start58.rst) | 4c0d553 |
| Engine clock insertion, slow corner | <= 2.4 ns | 2.183, 2.521 and 2.751 ns (min, mean, max) at global route (estimate, listed miss) | engine58_f250, runs/fbc_engine_start58.rst, section "Clock insertion" | da144f0 |
| Engine detailed route at 58% | 0 violations | 9,648 after nine passes on Metal2 to Metal4 (stopped), 12,542 after four passes with Metal1 open (running) | engine58_route1 and engine58_route_m1, runs/fbc_engine_start58.rst, section "Detailed routing" | 6b8e2ae, 4c0d553 |
| Engine die area | <= 1.55 mm2 | 1.42 mm2 at 58% (not routed), 1.80 mm2 for the routed engine of the first pass (listed miss) | runs/fbc_engine_start58.rst | 69d6a65 |
| Engine routed, slow corner, extracted | WNS >= 0, hold >= 0 | setup +0.0346 ns, hold +0.0323 ns, recovery met, 0 routing violations, 0 antenna nets on the first pass's engine after its eco stage (before it, setup -0.144 ns and recovery -0.098 ns) | runs/fbc_engine_signoff.rst, section "After the eco stage" | 54f06ee |
| Top die area | <= 15.7 mm2 | 14.60 mm2 placed around the engine at 58%, 17.66 mm2 for the third routed top (listed miss) | runs/fbc_top_clock_plan.rst, section "On the engine at 58%", and runs/signoff.csv | a046868, eb70c06 |
| Top setup after placement, slow corner | WNS >= -0.375 ns | -1.134 ns, TNS -10.95 ns, ideal clocks (estimate), on the 14.60 mm2 die with the engine views carrying its 2.5 ns insertion | top58_place, runs/fbc_top_clock_plan.rst, section "On the engine at 58%" | a046868 |
| Top trunk, clock pin to engine clock pins | <= 0.7 ns | 2.184 ns at the tree stage, 1.624 ns mean at global route (estimates) | top58_cts and top58_grt, runs/fbc_top_clock_plan.rst, section "On the engine at 58%" | a046868, 552e81c |
| Top registers against the engine registers' mean | within 0.25 ns | 12,059 of 12,063 at the tree stage, 9,530 of 12,063 at global route (estimates) | top58_cts and top58_grt, runs/fbc_top_clock_plan.rst, section "On the engine at 58%" | a046868, 552e81c |
| Top after the tree and global route, test_mode at 0 | no limit | tree stage setup -1.367 ns, hold +0.066 ns, global route setup -1.006 ns, hold -0.119 ns fast (estimates) | top58_cts and top58_grt, runs/fbc_top_clock_plan.rst, section "On the engine at 58%" | a046868, 552e81c |
| Top routed, extracted | WNS >= 0, hold >= 0 | setup -3.082 ns, hold -0.551 ns slow, -0.262 ns typical and -0.245 ns fast in sign-off on the third routed top (listed miss), setup -2.456 ns and TNS -195.22 ns on the flow's extraction | runs/fbc_top_signoff.rst, section "One whole run", and top_final_p3 (runs/fbc_top_third_route.rst) | eb70c06, 8d0399d |
| Engine cells | 49,000 planned, sign-off size bar 1.5 times that | 48,536 without buffers (TAPS 6), 6,975 flops | synthesis of commit 52a4cb6 (runs/fbc_engine_start58.rst) | 52a4cb6 |
| Top cells | 76,000 planned, sign-off size bar 1.5 times that | 74,969 logic cells (87,723 without buffers), engines excluded | synthesis of commit 52a4cb6 (no run record) | 52a4cb6 |
| Engine last residual of a frame | <= 62 cycles after slot 0 | up to 68 cycles (listed miss) | CI step engine_unit | b661505 |
| Idle power ratio | <= 15% | 8.85% on the second routed top with the routed engine of run 9, activity from the RTL (estimate), 5.08% on the synthesized netlists (estimate) | runs/own_checks_routed.rst, runs/own_checks.rst | a0b9166, 2dae843 |
| IR drop | engine <= 1.0%, top <= 2.0% | engine within its limit, top 3.4 mV (0.29%) | runs/fbc_engine_signoff.rst, runs/fbc_top_signoff.rst, section "Every check but drc" | 54f06ee, e77cd21 |
| Four-state reset | no unknown control output | pass on the RTL at both levels | CI step reset_x (runs/own_checks.rst) | 2dae843 |
| Scan shift | every chain intact | 14 of 14 chains intact on the second routed top with the placed engine of run 10d | runs/own_checks_routed.rst | a0b9166 |
| Flat timing across the levels | met | not met, setup -2.456 ns, hold -1.095 ns slow and -0.621 ns fast on the third routed top with the engine after its antenna stage (listed miss) | runs/own_checks_third_top.rst, section "With the engine after its antenna stage" | 7dff692 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF OPEN, 23 checks pass (drc, slack, routing, LVS, antenna, IR drop, power 62.58 mW among them), open and listed: clocks (slew), rtl, gatesim, mutants | runs/fbc_engine_signoff.rst, section "After the eco stage" | 54f06ee |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 23 checks pass (drc, routing, antenna, LVS of the top's own wiring, IR drop, power 438.76 mW, mutants among them), open: gatesim, size, lvs, slack, clocks, electrical, levels | runs/fbc_top_signoff.rst, section "One whole run" | eb70c06 |

The top in its sign-off run carries the engine after its antenna stage, not
the engine after its eco stage, so its lvs and levels items speak of that
engine. Its size item has no row any more, since the locked limits now
allow 1.5 times 76,000 cells and the current synthesis gives 74,969.

## Open items

Each row of `signoff/pending` is a listed miss. The CI step or sign-off
item under a row still runs, and it fails the landing if it passes while
its row stands. These are open:

| Key | Open item |
|---|---|
| `engine_unit` | The engine's last residual of a frame comes up to 68 cycles after slot 0 against 62, because an update slot needs 2·TAPS + 10 unit cycles against T = 2·TAPS + 7. |
| `flat_timing` | Flat timing of the third routed top fails setup and hold, and the engine views differ from the flat netlist by up to 2.6 ns at the boundary. |
| `top_route` | The third routed top misses setup by 2.456 ns on the flow's extraction, from gated clock branches up to 1.7 ns behind the register branch. |
| `fbc_top:gatesim:final/case=back_to_back,pace=sat,test_mode` | The routed top raises the input ready late in test mode, because it predates the synthesis that joins the clock gates' test enable to `scan_en`. |
| `fbc_top:lvs:inside/fbc_engine` | The engine inside the top passes its own LVS, but its whole run is not signed off, so the top cannot take it as clean. |
| `fbc_top:electrical` | Three standard-cell outputs of the third routed top drive more than 300 fF at the slow corner. |
| `fbc_top:slack` | The third routed top misses setup by 3.082 ns and hold by 0.551 ns in sign-off. |
| `fbc_top:clocks` | The third routed top has 0.541 ns of port skew and clock slew over 150 ps on 35 register pins. |
| `fbc_top:levels` | The engine inside the top fails its own whole sign-off run. |
| `fbc_engine:rtl:registers` | Sign-off pairs 710 of 7,534 engine registers by the wrong names, and a final engine netlist from the current synthesis is needed to clear it. |
| `fbc_engine:gatesim` | The routed engine fails the test-mode gate-level run, because it predates the `scan_en` test enable. |
| `fbc_engine:mutants:all` | The engine catches 25 of 30 mutants against 85%, and none of the five survivors changes an engine port. |
| `fbc_engine:clocks` | The routed engine has clock slew up to 207.8 ps on 12 register pins against 150 ps. |
| `fbc_engine:goals:die_area_um2` | The routed engine is still the first pass's, on 1.80 mm2 against 1.55 mm2. |
| `fbc_top:goals:die_area_um2` | The routed top is still the third, on 17.66 mm2 against 15.7 mm2. |
| `engine_route` | The engine at 58% has no clean detailed route yet. |
| `engine_insertion` | The engine's clock insertion reaches 2.751 ns against the 2.4 ns budget, because the root tree and each gate's own tree stand in series. |

The top's trunk budget of 0.7 ns and its placement setup target of
-0.375 ns are not met on the 14.60 mm2 die either. Neither has a row in
`signoff/pending`.

Not yet run at the 58% floorplans: the detailed route of the top, the
route_eco, antenna and eco stages of both levels, extraction, flat timing,
the own checks and sign-off.

## RTL freeze

The RTL is frozen at commit cecae8b. After the freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Two
changes have been made since. Commit f0501ec registers `rx_ready`,
`ref_ready` and the engines' residual ports at the top, for the placed
top's setup misses (row S11 of the Design review of feldspar-fbc). Commit
6638e86 arms the engine's simulation checks only once its reset has been
seen, for the 11 gate-level runs of the routed top that failed from one
random start.

## Building and testing

Test command: `scripts/ci.sh`

`scripts/ci.sh` runs the checks of every landing and reports each step as
it runs. A step whose key stands in `signoff/pending` counts as a listed
miss. The flow targets below build one level in build/BLOCK, with
`BLOCK=fbc_engine` (the default) or `BLOCK=fbc_top`. Set `THREADS` for the
OpenROAD stages (the recorded runs used 3 to 12).

| Target | Builds |
|---|---|
| `make synth` | netlist from Yosys (build/synth/BLOCK.v) |
| `make floorplan`, `make pdn` | die, macros, pins and power grid |
| `make global-place` | global placement alone, as CI uses it |
| `make place`, `make cts`, `make grt` | placement, clock tree, global route with repair |
| `make route` | detailed route, with the database before antenna repair kept as `6_route_drt.odb` (antenna repair is skipped while violations are left) |
| `make route_eco` | the nets of the violations left by the router, rerouted with every other wire kept |
| `make antenna` | diodes and, where they do not mend a net, a buffer, with every placed cell locked |
| `make eco` | buffers ahead of early clock gates, upsized cells on missing paths and grown port pins on the extracted database, with only the touched nets rerouted |
| `make finish`, `make gds` | final database, extraction and GDS |
| `make abstract` | the routed block's LEF and Liberty at the slow, typical and fast corners |
| `make BLOCK=fbc_engine abstract_plan` | the engine's planning views from its global route |
| `make handoff` | hand-off views in build/handoff/BLOCK, with a checksum manifest |
| `make handoff-check` | a check of the engine's Liberty arcs against its routed timing, the LEF pins against the database and the GDS layers against the kit (runs/handoff.rst) |
| `make own-checks` | bank latency, floorplan checks, `reset-x`, `scan-shift`, `flat-timing`, `clock-skew`, `idle-power` |
| `make -k signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each, then the own checks |

The stages run from synthesis through floorplan, grid, placement, tree,
global route, detailed route, route_eco, antenna, eco and finish to GDS,
and a stage is rebuilt only when the content of its inputs changes. The
top's stages up to detailed routing read the engine's planning views, and its
finish stage, sign-off and hand-off read the routed engine's views, so the
top can be placed while the engine routes. The eco stage times the slow
corner with the extracted capacitance times 1.12 and the fast corner with
0.88, as sign-off does. It delays a clock gate whose registers arrive more
than 0.25 ns (engine) or 0.45 ns (top) before the registers' mean, and
upsizes the slowest cell of each path under 0.03 ns where the block misses
by at most 0.3 ns.

The hand-off views are GDS, LEF, Liberty at three corners, the netlist,
SPEF at the slow and fast extremes and SDC by mode. The top's folder also
holds the engine's netlist and SPEF. The SDC files source Tcl procedures
of the `signoff` command, so you need that command to read them.

## Tools

The project needs the installed `signoff` command, which is its sign-off
tool. Only its SIGNOFF PASS counts as signed off. The flow also needs
Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make and Tcl, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2` and the flow platform in
`$FLOW_HOME/platforms/ihp-sg13g2`.

No package was replaced by another. The checks use only the Debian
packages named in `.ci/run` (make, python3, python3-numpy, coreutils, gawk
and tcl) and the installed tools. `.ci/run` installs those packages when
their tools are missing and stops if `signoff`, `yosys`, `openroad`,
`verilator` or `iverilog` is not installed.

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
