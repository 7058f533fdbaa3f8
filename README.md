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

![Top routed around the engine at 58% (run top58_p2_eco2, finish stage)](runs/fbc_top_58_routed.png)

## State of the design

The design is **not signed off**. At the current floorplans the top is
routed and finished, and the engine is routed but for 15 violations. Neither has had a
sign-off run, and the last whole sign-off runs (on the first pass's
databases) end in SIGNOFF OPEN at both levels.

The RTL passes all 12 runs of its testbench against the bit-exact model,
the mutant and coverage bars at the top, and the four-state reset and scan
shift simulations. The synthesized netlists of the current synthesis pass
every gate-level run at both levels, the test-mode runs included.
Synthesis joins the inferred clock gates' test enable to `scan_en` (the
root gates keep `test_mode`), keeps register arrays as the RTL writes
them, and maps with a fixed wire-load model.

The engine starts at the specification's 58% on a die of 1,191.84 um
(1.42 mm2). Its clock tree keeps the slew under 117 ps at the typical
corner, but its insertion delay is over the 2.4 ns budget. With signals on
Metal1 to Metal4 and 55% of Metal2 held back at global route, detailed
routing with the pins over 580 um of the east edge ended its 24 passes at
44 violations, Metal2 shorts at pin level in the logic behind the pins;
padding that logic did not clear them. With the pins spread over 1,047 um
it ends at 20 violations (run engine58_p2_route), now in the area of the
weight registers, where its congestion map is densest, and route_eco's 8
more passes leave 15 (engine58_p2_route_eco). Padding that area ended at 61
(engine58_p3_route), padding the cells at the 15 made 445, and a lower
routability target for the placer left the congestion map over that area
nearly unchanged at global route (engine58_p4b_grt). Taking buf_8 in
place of the 12 um buf_16 that the tree builder put at its last H-tree
level, where 14 of the 15 had one close by, ended at 95, 86 of them in the
same place (engine58_rb8_route), so the weight registers' wiring is the
cause, not the cells among it. The eco
stage's reroute of 29 nets on that database began at 3,662 violations and
would need passes of about 30 minutes over the stubborn places, so the
engine at 58% has no eco or finish stage yet; its extracted timing there
was -0.043 ns setup and +0.048 ns hold before any repair. Until it routes
clean, the routed engine of the first full pass (45.5% start, die
1,343.04 um) stands in for the engine's sign-off. Its whole sign-off run
after the eco stage passes 23 checks, drc and slack among them.

The top is routed around the engine at 58% on a die of 4,832.64 x
3,020.22 um (14.60 mm2). Its tree is built to the insertion plan and
balanced on a global route, and now splits every clock net over the
fanout limit of 8 ahead of the balancing. On the engine views written
from the engine's detailed route with the pins over 580 um (44 violations,
no eco stage), the finish stage read +0.017 ns setup and +0.023 ns hold
on the flow's extraction (run top58_v7), and sign-off timed it at every
corner and mode with +0.0168 ns setup and +0.0228 ns hold and found no
port skew over its limit; clock slew on 9 register pins, 8 loaded outputs
and 10 clock buffers over the fanout limit were open. On the rebuilt top
below, sign-off finds no output over its capacitance limit and no clock net
over the fanout limit. The top is now
rebuilt on the planning views of the engine with its pins over 1,047 um
and routes clean (run top58_p2_antenna). Its eco stage upsizes drivers
over their capacitance limit, sizes flip-flops too, buffers long wires
that a cell can't drive, and runs a second round on the extracted wires
of its own reroute. Finished on the views from that engine's detailed
route as it ended (20 violations), it reads +0.020 ns setup and +0.027 ns
hold (run top58_p2_eco2; -0.486 ns with the eco stage before). Sign-off
with --only slack,clocks,electrical,gatesim on it: slack passes at every
corner and mode (+0.0196 ns setup, +0.0272 ns hold), electrical and the
24 gate-level runs pass, and clock slew is over 150 ps on 12 pins (worst
292.79 ps). The eco stage now gives a clock driver at its largest size a
buf_8 for its registers over the slew target, and the top runs three
rounds: on the same engine views it finishes at +0.037 ns setup and
+0.030 ns hold (run top58_p2_eco3), and sign-off with --only slack,clocks
passes slack at every corner and mode (+0.037048 ns, +0.030345 ns) and
every clock item, with the worst clock pin at 140.26 ps. The last top
with a whole sign-off run is the third,
built on the first pass's engine, which missed setup by 3.082 ns and hold
by 0.551 ns.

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
| Mutants caught, top | 26 of 30, 14 of 20 in control | 25 of 30 (83.3%), 4 proved equivalent, 17 of 20 in control (listed miss) | run mutants_check, runs/mutant_survivors.rst, section "Survivors after the queue of four reads" | 45b132e |
| Mutants caught, engine | 85% | 25 of 30 (83.3%) with the engine stream testbench, 24 of 30 by the design's bench alone, 4 proved equivalent, 16 of 20 in control (listed miss) | run mut2, runs/fbc_engine_mutant_survivors.rst, section "Stream testbench" | bba84a7 |
| Line and branch coverage | >= 90% at each level | top 99.7% and 99.5%, engine 99.7% and 99.5% | CI steps signoff_top_function and signoff_engine_function (engine also run mut2, the top's figure in no run record) | ef03780, bba84a7 |
| Engine setup after placement, slow corner | WNS >= -0.375 ns | +0.002 ns, TNS 0, 58% start, with scan chains, ideal clocks (estimate) | attempt E, runs/fbc_engine_start58.rst | 69d6a65 |
| Engine at global route, slow corner | no limit | -0.009 ns setup (TNS -0.01 ns), +0.099 ns hold, Metal1 to Metal4, 55% of Metal2 held back, no overflow (estimate) | engine58_grt055 (runs/fbc_engine_start58.rst, section "Metal2 held back at 55%") | 08742be |
| Engine clock insertion, slow corner | <= 2.4 ns | 2.183, 2.521 and 2.751 ns (min, mean, max) at global route (estimate, listed miss) | engine58_f250, runs/fbc_engine_start58.rst, section "Clock insertion" | da144f0 |
| Engine detailed route at 58% | 0 violations | 15 after route_eco's 8 more passes (20 after 24 passes) with the pins over 1,047 um; 61 with the weight registers padded; 95 with buf_8 as the tree's root buffer; 44 with the pins over 580 um (listed miss) | engine58_p2_route_eco, engine58_p2_route, engine58_p3_route, engine58_rb8_route, runs/fbc_engine_start58.rst, sections "Routing on from P2, and padding at the last violations" and "Padding the region behind the pins, and the wider pin span" | ceec734 |
| Engine die area | <= 1.55 mm2 | 1.42 mm2 at 58% (not routed), 1.80 mm2 for the routed engine of the first pass (listed miss) | runs/fbc_engine_start58.rst | 69d6a65 |
| Engine routed, slow corner, extracted | WNS >= 0, hold >= 0 | setup +0.0346 ns, hold +0.0323 ns, recovery met, 0 routing violations, 0 antenna nets on the first pass's engine after its eco stage (before it, setup -0.144 ns and recovery -0.098 ns) | runs/fbc_engine_signoff.rst, section "After the eco stage" | 54f06ee |
| Top die area | <= 15.7 mm2 | 14.60 mm2 for the top routed at 58% (sign-off's figure 1.4596e+07 um2 in a run with --only), 17.66 mm2 for the third routed top (listed miss until a whole run) | runs/fbc_top_58_route.rst, section "Sign-off of the other checks", and runs/signoff.csv | a473600, eb70c06 |
| Top setup after placement, slow corner | WNS >= -0.375 ns | +0.016 ns, TNS 0, ideal clocks (estimate), on the 14.60 mm2 die with the engine's views written with its test inputs held | top58_v2 place, runs/fbc_top_clock_routed_balance.rst, section "Top rebuilt on the engine's new planning views" | 3d9e0c1 |
| Top trunk, clock pin to engine clock pins | <= 0.7 ns | 1.824 ns, the engine pins' mean arrival on the tree stage's global route of the current top (1.658 ns on top58_v3) (estimate, listed miss) | top58_p2_antenna, runs/fbc_top_58_route.rst, section "Top rebuilt on the engine with its pins over 1,047 um" | 0621760 |
| Top registers against the engine registers' mean | within 0.25 ns | 11,819 of 12,078 sinks on the tree stage's global route of the current top (estimate, listed miss under `top_trunk`) | top58_p2_antenna, runs/fbc_top_58_route.rst, section "Top rebuilt on the engine with its pins over 1,047 um" | 0621760 |
| Top after the tree and global route | no limit | tree stage setup -0.938 ns (TNS -1.44 ns), hold +0.075 ns, global route setup -0.311 ns (TNS -8.48 ns), hold -0.181 ns, as the flow times them (estimates) | top58_p2_antenna, runs/fbc_top_58_route.rst, section "Top rebuilt on the engine with its pins over 1,047 um" | 0621760 |
| Top routed at 58%, flow's extraction | WNS >= 0, hold >= 0 | setup +0.037 ns, hold +0.030 ns after the finish stage with the three-round eco stage and the clock slew split (top58_p2_eco3); +0.020 ns, +0.027 ns with two rounds, on the engine with its pins over 1,047 um (views from its detailed route, 20 violations, no eco stage); -0.486 ns with the eco stage of ceec734 (top58_p2_final) | top58_p2_eco2, runs/fbc_top_58_route.rst, section "Top finished with the two-round eco stage" | 90bd1ad |
| Top routed, extracted | WNS >= 0, hold >= 0 | setup +0.037048 ns and hold +0.030345 ns in sign-off at every corner and mode, recovery and removal met, and clock slew 140.26 ps at most at the typical corner with port skew met, on top58_p2_eco3 with engine views from the engine's detailed route as it ended (a run with --only; listed until the routed engine's views) | top58_p2_eco3, sign-off run with --only slack,clocks (runs/fbc_top_58_route.rst, section "Top finished with the third eco round") | 7de751a |
| Engine cells | 49,000 planned, sign-off size bar 1.5 times that | 48,536 without buffers (TAPS 6), 6,975 flops | synthesis of commit 52a4cb6 (runs/fbc_engine_start58.rst) | 52a4cb6 |
| Top cells | 76,000 planned, sign-off size bar 1.5 times that | 74,969 logic cells (87,723 without buffers), engines excluded | synthesis of commit 52a4cb6 (no run record) | 52a4cb6 |
| Engine last residual of a frame | <= 62 cycles after slot 0 | up to 68 cycles (listed miss) | CI step engine_unit | b661505 |
| Idle power ratio | <= 15% | 8.85% on the second routed top with the routed engine of run 9, activity from the RTL (estimate), 5.08% on the synthesized netlists (estimate) | runs/own_checks_routed.rst, runs/own_checks.rst | a0b9166, 2dae843 |
| IR drop | engine <= 1.0%, top <= 2.0% | engine within its limit, top 3.4 mV (0.29%) | runs/fbc_engine_signoff.rst, runs/fbc_top_signoff.rst, section "Every check but drc" | 54f06ee, e77cd21 |
| Four-state reset | no unknown control output | pass on the RTL at both levels | CI step reset_x (runs/own_checks.rst) | 2dae843 |
| Scan shift | every chain intact | 14 of 14 chains intact on the second routed top with the placed engine of run 10d | runs/own_checks_routed.rst | a0b9166 |
| Flat timing across the levels | met | not met: hold -0.073 ns at the fast corner (an input port path, rx_data[5]), setup +0.137 ns slow, with the engine from its detailed route as it ended; views and flat netlist agree within 0.19 ns at the engine boundary (1.6 and 2.7 ns on the third routed top) (listed miss) | top58_p2_eco2 and engine58_p2_route, runs/fbc_top_58_route.rst, section "Flat timing on the current databases" | 90bd1ad |
| Engine sign-off | SIGNOFF PASS | SIGNOFF OPEN, 23 checks pass (drc, slack, routing, LVS, antenna, IR drop, power 62.58 mW among them), open and listed: clocks (slew), rtl, gatesim, mutants | runs/fbc_engine_signoff.rst, section "After the eco stage" | 54f06ee |
| Top sign-off | SIGNOFF PASS | not run whole on the top routed at 58%; on top58_p2_eco3 slack and clocks pass in a run with --only slack,clocks (runs/fbc_top_58_route.rst, section "Top finished with the third eco round"); in runs with --only on top58_v7, slack, gatesim, size, equiv, rtl, structure, crossings, placement, antenna, grid, corners, power (419.88 mW), ir, sdc, constrained, exceptions and routing pass, clocks and electrical are open, macros fails; the third routed top's whole run: SIGNOFF OPEN, 23 checks pass | runs/fbc_top_58_route.rst, sections "Sign-off timing", "Gate-level simulation" and "Sign-off of the other checks"; runs/fbc_top_signoff.rst, section "One whole run" | a473600, eb70c06 |

The top in its sign-off run carries the engine after its antenna stage, not
the engine after its eco stage, so its lvs and levels items speak of that
engine. Its size item has no row any more, since the locked limits now
allow 1.5 times 76,000 cells and the current synthesis gives 74,969.

## Open items

Each row of `signoff/pending` is a listed miss, and what it names still
runs. A key with a check in it (`NAME:CHECK` or `NAME:CHECK:ITEM`) covers
those sign-off items, which leave the run open while they fail, and
sign-off fails once nothing fails under the row. Any other key is a step:
`engine_unit` of `scripts/ci.sh`, and `flat_timing`, `engine_insertion`,
`top_trunk`, `engine_route` and `top_route` of `make own-checks`. A listed
step that fails counts as a listed miss, and one that passes fails
`scripts/ci.sh` or `make own-checks` until its row is removed. These are
open:

| Key | Open item |
|---|---|
| `engine_unit` | The engine's last residual of a frame comes up to 68 cycles after slot 0 against 62, because an update slot needs 2·TAPS + 10 unit cycles against T = 2·TAPS + 7. |
| `flat_timing` | Flat timing of the current top, with the engine from its detailed route as it ended, misses hold by 0.073 ns on one input port path at the fast corner; the final engine does not exist yet. |
| `top_route` | The top rebuilt on the engine with its pins over 1,047 um routes and finishes with 0 violations and passes sign-off's slack and clock items on the engine views from the engine's detailed route as it ended (top58_p2_eco3); the step fails until the top reaches its GDS on the engine's final views, and its whole sign-off run and flat timing wait for the routed engine. |
| `fbc_top:lvs:inside/fbc_engine` | The engine inside the top passes its own LVS, but its whole run is not signed off, so the top cannot take it as clean. |
| `fbc_top:levels` | The engine inside the top fails its own whole sign-off run. |
| `fbc_engine:rtl:registers` | Sign-off pairs 710 of 7,534 engine registers by the wrong names, and a final engine netlist from the current synthesis is needed to clear it. |
| `fbc_engine:gatesim:*/case=back_to_back,pace=sat,test_mode` | The engine's last whole run (the first pass's engine) failed the test-mode gate-level run on both netlists, because that engine predates the `scan_en` test enable. |
| `fbc_engine:mutants:all` | The engine catches 25 of 30 mutants against 85%, and none of the five survivors changes an engine port. |
| `fbc_top:mutants:all` | The top catches 25 of 30 mutants against 85%; three survivors change no port, and two move a block or a header by one cycle with the same values, which no document fixes. |
| `fbc_engine:clocks:slew/*` | The engine's last whole run (the first pass's engine) had clock slew up to 207.82 ps on 12 register pins against 150 ps, in both modes. |
| `fbc_engine:goals:die_area_um2` | The routed engine is still the first pass's, on 1.80 mm2 against 1.55 mm2. |
| `fbc_top:goals:die_area_um2` | The top routed at 58% measures 14.60 mm2 against 15.7 mm2, but the goals item takes its figure from a whole run, which waits for the routed engine. |
| `fbc_top:macros:lef/fbc_engine` | The last top judged on it (top58_v7) was laid out with the engine's planning LEF, whose obstructions end 2 um lower than the routed LEF's; the views now obstruct the whole die. |
| `engine_route` | The engine at 58% ends detailed routing at 20 violations with its pins over 1,047 um, and route_eco's 8 more passes leave 15, shorts at pin level in the area of the weight registers; padding that area ended at 61, buf_8 as the tree's root buffer at 95, and the eco stage's reroute on that database began at 3,662. The step fails until the engine reaches its GDS with 0 violations. |
| `top_trunk` | The top's trunk reaches the engine pins at a mean of 1.824 ns against the 0.7 ns budget, and 259 of 12,078 clock sinks lie more than 0.25 ns from the target (top58_p2_antenna, global route); the step judges both on the final databases. |
| `engine_insertion` | The engine's clock insertion reaches 2.751 ns against the 2.4 ns budget at global route (engine58_f250), because the root tree and each gate's own tree stand in series; the step judges it on the final databases. |

Not yet run at the 58% floorplans: the engine's antenna, eco and finish
stages and its sign-off, the top's GDS, drc, lvs and a whole sign-off run,
flat timing and the own checks. The top's other sign-off checks ran in
runs with --only, on engine views from the engine's detailed route.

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

`scripts/ci.sh` runs the checks of every landing in three lanes side by
side (unit tests then the engine's function sign-off; the top's function
sign-off; the engine flow through placement, its views and the top's early
sign-off) and reports each step as it ends, with the log tail of each failed
step after all lanes have ended. A step whose key stands in
`signoff/pending` counts as a listed miss, and a step that reports no result
counts as failed: a copy of the driver in a scratch clone whose step
top_early wrote no result ended with "16 of 17 steps reported a result" and
exit status 1. A clean clone of commit 7de751a ran `.ci/run` with an empty HOME and
`THREADS=4` in 17 min 33 s (16 passed, 0 failed, 1 listed miss) beside an
11-thread eco stage (commit 89b63b6: 12 min 17 s on an otherwise idle
machine); the serial driver before the lanes took 28 min
21 s. The flow targets below build one level in build/BLOCK, with
`BLOCK=fbc_engine` (the default) or `BLOCK=fbc_top`. Set `THREADS` for the
OpenROAD stages (the recorded runs used 3 to 12).

| Target | Builds |
|---|---|
| `make synth` | netlist from Yosys (build/synth/BLOCK.v) |
| `make floorplan`, `make pdn` | die, macros, pins and power grid |
| `make global-place` | global placement alone, as CI uses it |
| `make place`, `make cts`, `make grt` | placement, clock tree, global route with repair |
| `make route` | detailed route, with the database before antenna repair kept as `6_route_drt.odb` (antenna repair is skipped while violations are left) |
| `make route_eco` | up to 8 more passes of the detailed router over the violations it left, with every wire kept |
| `make antenna` | diodes and, where they do not mend a net, a buffer, with every placed cell locked |
| `make eco` | buffers ahead of early clock gates, upsized or buffered cells on missing paths, delay cells at flop and memory inputs under 0.03 ns of hold, and grown port pins on the extracted database, with only the touched nets rerouted, in two rounds (the second on the first round's extraction) |
| `make finish`, `make gds` | final database, extraction and GDS |
| `make abstract` | the routed block's LEF and Liberty at the slow, typical and fast corners |
| `make BLOCK=fbc_engine abstract_plan` | the engine's planning views from its global route |
| `make handoff` | hand-off views in build/handoff/BLOCK, with a checksum manifest |
| `make handoff-check` | a check of the engine's Liberty arcs against its routed timing, the LEF pins against the database and the GDS layers against the kit (runs/handoff.rst) |
| `make own-checks` | each own check as a step under its key (`scripts/own_checks.sh`): bank latency, floorplan checks, `reset-x`, `scan-shift`, `flat-timing`, `clock-skew`, `idle-power`, then the clock insertion budgets (`engine_insertion`, `top_trunk`) and the routing state of both levels (`engine_route`, `top_route`) by `scripts/budgets.py` |
| `make -k signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each, then the own checks |

The stages run from synthesis through floorplan, grid, placement, tree,
global route, detailed route, route_eco, antenna, eco and finish to GDS,
and a stage is rebuilt only when the content of its inputs changes. The
top's stages up to its antenna stage read the engine's planning views, and
its eco and finish stages, sign-off and hand-off read the routed engine's
views, so the top can be placed and routed while the engine routes. The eco stage times the slow
corner with the extracted capacitance times 1.12 and the fast corner with
0.88, as sign-off does. It delays a clock gate whose registers arrive more
than 0.25 ns (engine) or 0.45 ns (top) before the registers' mean, and
upsizes the slowest cell of each path under 0.03 ns where the block misses
by at most 0.3 ns (flip-flops included), or buffers its output where the
cell has no larger size and its slew is over 0.4 ns. It then puts a delay
cell beside each flop or memory input whose hold slack is under 0.03 ns,
where the input's setup slack covers the cell's slow-corner delay with
0.05 ns to spare. A second round extracts the rerouted database and does
the sizing and hold passes again on those wires.

The hand-off views are GDS, LEF, Liberty at three corners, the netlist,
SPEF at the slow and fast extremes and SDC by mode. The top's folder also
holds the engine's netlist and SPEF. The SDC files source Tcl procedures
of the `signoff` command, so you need that command to read them.

`make own-checks` runs on the final databases of both levels, so CI does
not run it. It runs every step even after a failure, and a step that can't
find its database, netlist or report fails. `scripts/budgets.py` judges
the insertion budgets of the Specification of feldspar-fbc (section
"Clocking and scan") at the slow corner, and the routing state by the router report of the last stage
that routed and by the stages' databases and logs. `make
sta-checks-self-test` feeds each timing check bad inputs that it must
refuse; the budget and routing judges refuse 19 and pass 5 good ones (run
record "Own checks of the clock budgets and the routing state").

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
