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

![Top around the engine on the 1,343.04 um die, routed on the current RTL through its antenna stage, the engines shown as their outlines (run top_v14, antenna stage)](runs/fbc_top_v14_routed.png)

## State of the design

The design is **not signed off**. Neither level has a finished database
or GDS from the current RTL and flow, and no sign-off has run on either
since the status-reply mends of commit 0e5cb37. The last finished layouts
with a GDS: the engine's was built by `make signoff` from a clean checkout
of commit ce6eaaf (the engine's RTL is unchanged since; the mends of
0e5cb37 are in the top) and failed sign-off on the shorts, antenna,
fanout and port-skew rows below. The top's last layout with a GDS and a
whole sign-off run is the third routed top, built from the RTL and flow
of the commits before eb70c06, which recorded that run, so it predates
the mends of 0e5cb37; tops top_v9 and top_v11 reached their finish stage
on the RTL of 0e5cb37, on views of an engine that had not routed clean,
and were judged only in part. The last whole sign-off runs that end in
SIGNOFF OPEN (the first pass's engine and the third routed top) predate
the mends too.

The RTL passes all 12 runs of its testbench against the bit-exact model,
the four-state reset and scan shift simulations, and the coverage bars at
both levels. The mutant figures are 25 of 30 at the top and 24 of 30 at the engine
by the design's own bench (25 with the engine stream testbench), against
85% (listed): three of the top's five survivors change no port and two change
only the cycle of an event that no document fixes. A band that the
squelch's last packet adds starts from zero in the first refill frame,
which is fresh. Each queued read keeps the registers as they stood at its
packet, so a write or malformed packet right behind a read goes on without
waiting for the reply, and a reply lets at most one block go ahead of it
while the output stalls; RX sample to residual is at most 663 cycles with
one to four reads a frame, with or without a write behind them (records
"Refill zero flag and status replies" and "Writes behind reads and replies
under back-pressure").

The engine sits on a die of 1,343.04 um at a 45.6% start (listed against
the specification's 58%, at which no detailed route ended clean), with its
pins within 586 um of the channel. Its synthesis runs Yosys's memory pass,
which renames registers for sign-off's pairing (listed). The current
engine (run engine_v5, with its clock gates padded by two sites a side)
ends its detailed route at 99 violations after 25 passes, 81 of them in
the multiplexer logic at x = 1,000 to 1,050 um, y = 150 to 350 um, west of
the south end of the pins; its route_eco, antenna and eco stages have not
run to their end (record "Both levels rebuilt with padded clock gates").
The run before it (engine_v4, gates unpadded) ended route_eco at 14 and its
antenna stage at 13 with 0 nets over the antenna ratio (record "Both
levels laid out on the current RTL"). Until an engine routes clean, the
first pass's routed engine stands in for the engine's sign-off; its whole
run after the eco stage passes 23 checks, drc and slack among them.

The top around this engine sits on a die of 5,316.48 x 3,322.62 um
(17.66 mm2, listed against 15.7 mm2), placed at a density of 0.5, and all
43 rules of its floorplan check pass on the placed top. The current top
(run top_v14, on the planning views of engine_v5's global route) repairs
global route to -0.716 ns setup and -0.118 ns hold (estimates),
routes with 0 violations and passes its antenna stage with 0 nets over
the ratio. It stops there: its eco stage, which buffers slow
clock-gate outputs and gives useful skew, reads the routed engine's views,
which do not exist. The last top signed off in part (run top_v11, before
that eco stage) missed setup by 0.341 ns and port skew by 0.103 ns behind
the receive filterbank's slow clock gate (listed).

## Targets and results

Each row gives the latest measurement of a target, the run that made it
and the commit that recorded it. Timing before routing rests on estimated
parasitics, and such figures are marked as estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Saturated RX rate | >= 15.36 Msps | 18.713 Msps with first = 0; 17.70 Msps at the slowest of the 192 plans (first 2, count 12) with a STEP write every 4 frames | sign-off bench, run workload at saturated pace (runs/signoff.csv); plan sweep with a driver outside the repository on the RTL of commit 262c7d1 (commit message of 3374afb) | f0501ec, 3374afb |
| RX sample to residual | <= 5000 ns | 4,972.5 ns worst over the paced runs, with one to four read packets a frame, and 4,972.5 ns in the blocks with a STATUS write right behind each of two reads; 4590 ns at saturation | sign-off bench, run workload with +reads=A..B.EC.W (runs/fbc_top_writes_behind_reads.rst, runs/signoff.csv) | f0501ec, 3ebd3bb |
| Reference one sample late | 5000 ns plus its delay | 4,995.0 ns | sign-off bench, run late_ref (runs/fbc_top_place_registered.rst) | f0501ec |
| Bank latency, all 16 pairs | equal, <= 7 cycles | 6 cycles on every pair | CI step bank_latency (document Bank latency) | 720935d |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 25 of 30 (83.3%), 4 proved equivalent, 17 of 20 in control (listed miss) | run top_function_s15, runs/mutant_survivors.rst, section "After the reply mends" | d16ea99 |
| Mutants caught, engine | 85% | 25 of 30 (83.3%) with the engine stream testbench, 24 of 30 by the design's bench alone, 4 proved equivalent, 16 of 20 in control (listed miss) | run mut2, runs/fbc_engine_mutant_survivors.rst, section "Stream testbench" | bba84a7 |
| Line and branch coverage | >= 90% at each level | top 99.8% and 99.7%, engine 99.7% and 99.5% | top: run top_function_s15 (runs/mutant_survivors.rst, section "After the reply mends"); engine: run mut2 and CI step signoff_engine_function | d16ea99, bba84a7 |
| Engine setup after placement, slow corner | WNS >= -0.375 ns | +0.011 ns, TNS 0, 45.6% start on the 1,343.04 um die, memory-pass synthesis, two padding regions and padded clock gates, with scan chains, ideal clocks (estimate) | engine_v5_place (runs/runs.csv), runs/layout_padded_gates.rst | 74375e0 |
| Engine at global route, slow corner | no limit | -0.051 ns setup (TNS -0.05 ns), +0.097 ns hold, utilization 0.553 (estimate); engine_v4 +0.018 ns and +0.098 ns | engine_v5_grt, runs/layout_padded_gates.rst | 74375e0 |
| Engine clock insertion, slow corner | <= 2.4 ns | 1.11 to 2.38 ns at the tree stage of engine_v2 (placement estimate); 2.183, 2.521 and 2.751 ns (min, mean, max) at global route at 58% (engine58_f250); no routed engine to judge (listed miss) | runs/fbc_engine_return.rst, runs/fbc_engine_start58.rst, section "Clock insertion" | 7c76d02, da144f0 |
| Engine detailed route | 0 violations | 99 violations after the route stage's 25 passes, 81 of them at x = 1,000 to 1,050 um, y = 150 to 350 um; later stages not run (engine_v5, listed miss); engine_v4: 34 after the route stage, 14 after route_eco, 13 after the antenna stage | engine_v5_route, runs/layout_padded_gates.rst; engine_v4_route_eco, engine_v4_antenna, runs/layout_current_rtl.rst | 74375e0, dc0ea7e |
| Engine die area | <= 1.55 mm2 | 1.80 mm2 (1,343.04 um), the die on which the engine routed clean; 1.42 mm2 at 58% has no clean route (listed miss) | runs/fbc_engine_return.rst | 7c76d02 |
| Engine routed, slow corner, extracted | WNS >= 0, hold >= 0 | setup +0.0346 ns, hold +0.0323 ns, recovery met, 0 routing violations, 0 antenna nets on the first pass's engine after its eco stage (before it, setup -0.144 ns and recovery -0.098 ns) | runs/fbc_engine_signoff.rst, section "After the eco stage" | 54f06ee |
| Top die area | <= 15.7 mm2 | 17.66 mm2 (5,316.48 x 3,322.62 um) around the engine of 1,343.04 um (listed miss); 14.60 mm2 around the engine at 58% | top_v9 floorplan, runs/fbc_top_writes_behind_reads.rst; runs/fbc_top_58_route.rst | dac0d6f, a473600 |
| Top setup after placement, slow corner | WNS >= -0.375 ns | -0.952 ns, TNS -13.12 ns, hold -0.602 ns, ideal clocks, calibrated estimates, on the planning views of engine_v5 (estimate; misses the limit, not investigated); top_v13 on engine_v4's views -0.912 ns, top_v12 on engine_v3's -0.022 ns | top_v14_place, runs/layout_padded_gates.rst | 74375e0 |
| Top trunk, clock pin to engine clock pins | <= 0.7 ns | 1.900 ns, the engine pins' arrival at the tree stage of top_v9 (estimate, listed miss) | top_v9_cts, runs/fbc_top_writes_behind_reads.rst | dac0d6f |
| Top registers against the engine registers' mean | within 0.25 ns | 9,038 of 12,272 sinks at the tree stage of top_v9, against 11,886 of 12,095 on top_v8 (estimate, listed miss under top_trunk) | top_v9_cts, runs/fbc_top_writes_behind_reads.rst | dac0d6f |
| Top after the tree and global route | no limit | tree stage setup -1.040 ns (TNS -16.21 ns), hold +0.080 ns, 10,201 of 12,272 sinks within 0.25 ns; global route -2.694 ns before repair, -0.716 ns (TNS -52.77 ns) and hold -0.118 ns after it, its last incremental route ending with congestion (estimates, top_v14); top_v13 -0.332 ns and -0.004 ns | top_v14_cts, top_v14_grt, runs/layout_padded_gates.rst | 74375e0 |
| Top routed, flow's extraction | WNS >= 0, hold >= 0 | setup -0.341 ns (TNS -2.70 ns), hold +0.030 ns after the finish stage of top_v11 (density 0.5, calibrated estimates), 0 routing violations, 0 antenna nets, on engine views from engine_v2's detailed route as it ended (listed miss); top_v9 -1.697 ns | top_v11_final, runs/fbc_top_filterbank_regions.rst | efa97f4 |
| Top routed, extracted | WNS >= 0, hold >= 0 | setup -0.34136 ns (15 of 26,006 endpoints, TNS -2.703 ns), hold +0.030411 ns in sign-off on top_v11 (listed miss); clock-pin slew passes; port skew 0.6031 ns against 0.5 ns at the slow corner (listed miss); electrical 19 of 19 (a run with --only slack,clocks,electrical) | top_v11_signoff, runs/fbc_top_gate_drive.rst, section "Sign-off of top_v11" | f6daf9c |
| Engine cells | 49,000 planned, sign-off size bar 1.5 times that | 49,261 without buffers (TAPS 6), 6,975 flops | synthesis of commit 10625c5 (run engine_v3) | d629b54 |
| Top cells | 76,000 planned, sign-off size bar 1.5 times that | 74,969 logic cells (87,723 without buffers), engines excluded | synthesis of commit 52a4cb6 (no run record) | 52a4cb6 |
| Engine last residual of a frame | <= 62 cycles after slot 0 | up to 68 cycles (listed miss) | CI step engine_unit | b661505 |
| Idle power ratio | <= 15% | 8.85% on the second routed top with the routed engine of run 9, activity from the RTL (estimate), 5.08% on the synthesized netlists (estimate) | runs/own_checks_routed.rst, runs/own_checks.rst | a0b9166, 2dae843 |
| IR drop | engine <= 1.0%, top <= 2.0% | engine within its limit, top 3.4 mV (0.29%) | runs/fbc_engine_signoff.rst, runs/fbc_top_signoff.rst, section "Every check but drc" | 54f06ee, e77cd21 |
| Four-state reset | no unknown control output | pass on the RTL at both levels | CI step reset_x (runs/own_checks.rst) | 2dae843 |
| Scan shift | every chain intact | 14 of 14 chains intact on the second routed top with the placed engine of run 10d | runs/own_checks_routed.rst | a0b9166 |
| Flat timing across the levels | met | not met: hold -0.073 ns at the fast corner (an input port path, rx_data[5]), setup +0.137 ns slow, with the engine from its detailed route as it ended; views and flat netlist agree within 0.19 ns at the engine boundary (1.6 and 2.7 ns on the third routed top) (listed miss) | top58_p2_eco2 and engine58_p2_route, runs/fbc_top_58_route.rst, section "Flat timing on the current databases" | 90bd1ad |
| Engine sign-off | SIGNOFF PASS | SIGNOFF OPEN, 23 checks pass (drc, slack, routing, LVS, antenna, IR drop, power 62.58 mW among them), open and listed: clocks (slew), rtl, gatesim, mutants | runs/fbc_engine_signoff.rst, section "After the eco stage" | 54f06ee |
| Top sign-off | SIGNOFF PASS | not run whole on top_v11; SIGNOFF FAIL in a run with --only slack,clocks,electrical: slack 41 of 42 items (setup), clocks 9 of 11 (port skew), electrical 19 of 19 (runs/fbc_top_gate_drive.rst); the third routed top's whole run: SIGNOFF OPEN, 23 checks pass | top_v11_signoff; runs/fbc_top_signoff.rst, section "One whole run" | f6daf9c, eb70c06 |

The top in its sign-off run carries the engine after its antenna stage, not
the engine after its eco stage, so its lvs and levels items speak of that
engine. Its size item has no row any more, since the locked limits now
allow 1.5 times 76,000 cells and the current synthesis gives 74,969.

## Open items

Each row of `signoff/pending` is a listed miss, and what it names still
runs. A key with a check in it (`NAME:CHECK` or `NAME:CHECK:ITEM`) covers
those sign-off items, which leave the run open while they fail, and
sign-off fails once nothing fails under the row. Any other key is a step:
`engine_unit` and `engine_start` of `scripts/ci.sh`, and `flat_timing`,
`engine_insertion`, `top_trunk`, `engine_route`, `top_route` and
`engine_start` of `make own-checks`. A listed
step that fails counts as a listed miss, and one that passes fails
`scripts/ci.sh` or `make own-checks` until its row is removed. These are
open:

| Key | Open item |
|---|---|
| `engine_unit` | The engine's last residual of a frame comes up to 68 cycles after slot 0 against 62, because an update slot needs 2·TAPS + 10 unit cycles against T = 2·TAPS + 7. |
| `flat_timing` | Flat timing of the current top, with the engine from its detailed route as it ended, misses hold by 0.073 ns on one input port path at the fast corner; the final engine does not exist yet. |
| `top_route` | The current top (top_v14) routes with 0 violations and 0 nets over the antenna ratio through its antenna stage and stops before its eco stage, which needs the routed engine's views; the step fails until the top reaches its GDS on them. |
| `fbc_top:slack:setup/func/slow_1p08V_125C` | Setup misses by 0.341 ns at the slow corner on top_v11 (15 endpoints, the `rx_bin_data` registers), launched late by the receive filterbank's slow clock gate; the eco stage now buffers such a gate and gives useful skew to such registers, and no top laid out with it has been signed off (top_v14 stops before that stage). |
| `fbc_top:clocks:port_skew/*` | Port skew at the slow corner is 0.603 ns against 0.5 ns on top_v11, two scan-chain ends behind the same slow clock gate. |
| `fbc_top:lvs:inside/fbc_engine` | The engine inside the top passes its own LVS, but its whole run is not signed off, so the top cannot take it as clean. |
| `fbc_top:levels` | The engine inside the top fails its own whole sign-off run. |
| `fbc_engine:rtl:registers` | The engine's synthesis runs Yosys's memory pass again, for a netlist that routes; that pass renames registers, so sign-off pairs 710 of 7,534 engine registers by the wrong names (run 10g), while the outputs check proves all 120 outputs equal. |
| `fbc_engine:gatesim:*/case=back_to_back,pace=sat,test_mode` | The engine's last whole run (the first pass's engine) failed the test-mode gate-level run on both netlists, because that engine predates the `scan_en` test enable. |
| `fbc_engine:mutants:all` | The engine catches 25 of 30 mutants against 85%, and none of the five survivors changes an engine port. |
| `fbc_top:mutants:all` | The top catches 25 of 30 mutants against 85%; three survivors change no port, and two move a block or a header by one cycle with the same values, which no document fixes. |
| `fbc_engine:clocks:slew/*` | The engine's last whole run (the first pass's engine) had clock slew up to 207.82 ps on 12 register pins against 150 ps, in both modes. |
| `fbc_engine:goals:die_area_um2` | The engine's die is held at 1.80 mm2 against 1.55 mm2, the die on which its first pass routed clean. |
| `fbc_top:goals:die_area_um2` | The top around that engine measures 17.66 mm2 against 15.7 mm2 (14.60 mm2 around the engine at 58%, which never routed clean). |
| `fbc_top:macros:lef/fbc_engine` | The last top judged on it (top58_v7) was laid out with the engine's planning LEF, whose obstructions end 2 um lower than the routed LEF's; the views now obstruct the whole die. |
| `fbc_engine:routing:rules/Short/*`, `fbc_engine:routing:shorts` | Sign-off of the engine built from a clean checkout of commit ce6eaaf found 4 shorts (3 short items on Metal2, 2 on Metal4) at x = 1018 to 1048 um, y = 175 to 276 um, the south end of the pins, where the engine's detailed route does not end clean (row `engine_route`). |
| `fbc_engine:lvs:shorts` | LVS of that build found the same 4 shorts. |
| `fbc_engine:antenna:nets` | That build had 60 nets over the antenna ratio (worst 458.52 against 200), because the antenna stage ran no round while routing violations were left; the rounds now run while routing leaves no more violations than before them, and engine_v4's antenna stage took its 65 nets to 0 with 81 diodes; no engine laid out so has been signed off. |
| `fbc_engine:electrical:fanout/*` | That build had 9 root buffers of gated branches at a fanout of 16 against 8, at every corner in the functional mode, and 3 more electrical items failed that its summary gives only as a count (taken to be the shift mode's fanout items; not checked); the tree stage now copies such a buffer (0 fanout violations at engine_v4's tree stage) and the eco stage splits data outputs over 8 (17 on engine_v4), and no engine laid out so has been signed off. |
| `fbc_engine:clocks:port_skew/*` | That build's port skew was 0.37186 ns against 0.3 ns at the slow corner (res_data[19] early); the eco stage now gives early port registers a clock buffer of their own and takes out a single-load clock buffer above late ones, which left engine_v4's farthest port register 0.238 ns from the mean (estimate) in an eco stage that did not finish. |
| `engine_route` | The current engine (engine_v5, clock gates padded) ends its detailed route at 99 violations after 25 passes, 81 of them in the multiplexer logic at x = 1,000 to 1,050 um, y = 150 to 350 um (only 16 with a clock gate within 3 um), and its later stages have not run to their end; engine_v4 ended route_eco at 14 and its antenna stage at 13. The first pass's engine routed clean on this die. The step fails until the engine reaches its GDS with 0 violations. |
| `top_trunk` | The top's trunk reaches the engine pins at 1.900 ns against the 0.7 ns budget, and 3,234 of 12,272 clock sinks lie more than 0.25 ns from the target (top_v9, tree stage); the step judges both on the final databases. |
| `engine_insertion` | The engine's registers sat 1.11 to 2.38 ns behind its clock pin at the tree stage of engine_v2 and up to 2.751 ns at global route at 58%, against 2.4 ns, because the root tree and each gate's own tree stand in series; the step judges it on the final databases, which do not exist yet. |
| `engine_start` | The engine starts at 45.6% on its 1,343.04 um die against the specification's 58%, at which no detailed route ended clean. |

Not yet run on the current RTL and flow (runs engine_v5 and top_v14): the
engine's route_eco, antenna and eco stages to their end, both levels'
finish stages, GDS, drc, lvs, gatesim and whole sign-off runs, flat timing
and the own checks on routed databases.

## RTL freeze

The RTL is frozen at commit cecae8b. After the freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Six
changes have been made since. Commit f0501ec registers `rx_ready`,
`ref_ready` and the engines' residual ports at the top, for the placed
top's setup misses (row S11 of the Design review of feldspar-fbc). Commit
6638e86 arms the engine's simulation checks only once its reset has been
seen, for the 11 gate-level runs of the routed top that failed from one
random start.
Commit 3324642 makes the first refill frame after squelch fresh, for a band
that the squelch's last packet added and that ran the refill on stale
coefficients (row S8). Commits e3e9e5c and 61132f8 let a block go ahead of
a waiting status reply and queue four reads, for replies and read packets
that pushed RX sample to residual to 670 and 706 cycles (record "Refill
zero flag and status replies"). Commit 0e5cb37 keeps each read's registers
in its reply queue entry and lets a waiting reply take the boundary after
one block has gone ahead of it, for a write right behind a read that held
the RX stream (675 cycles) and a reply that waited as long as blocks kept
coming behind a stalled output (record "Writes behind reads and replies
under back-pressure").

## Building and testing

Test command: `scripts/ci.sh`

`scripts/ci.sh` runs the checks of every landing in three lanes side by
side (unit tests then the engine's function sign-off; the top's function
sign-off; the engine flow through placement with its floorplan rules and
its start utilization as separate steps, its views, the top's early
sign-off, and the top's floorplan and grid against the floorplan rules)
and reports each step as it ends, with the log tail of each failed step
after all lanes have ended. A step whose key stands in `signoff/pending`
counts as a listed miss, and a step that reports no result counts as
failed: a copy of the driver in a scratch clone whose step top_early wrote
no result ended with "16 of 17 steps reported a result" and exit status 1.
A clean clone of commit c5dc917 ran `.ci/run` with an empty HOME and
`THREADS=4` in 17 min 45 s (17 passed, 0 failed, 2 listed misses; the
steps took 1,065 s) with nothing else running; the landing run of commit
0a7424c passed in 1,181 s. The flow targets below build one level in build/BLOCK, with
`BLOCK=fbc_engine` (the default) or `BLOCK=fbc_top`. Set `THREADS` for the
OpenROAD stages (the recorded runs used 3 to 12).

| Target | Builds |
|---|---|
| `make synth` | netlist from Yosys (build/synth/BLOCK.v) |
| `make floorplan`, `make pdn` | die, macros, pins and power grid |
| `make global-place` | global placement alone, as CI uses it |
| `make place`, `make cts`, `make grt` | placement, clock tree (a tree buffer over the kit's fanout limit of 8 is copied beside itself, its loads split by place), global route with repair; the cells of the masters that a block's setup names in `place_padding_masters` (the engine's clock gates) are padded in all three |
| `make route` | detailed route, with the database before antenna repair kept as `6_route_drt.odb` (antenna repair is skipped while violations are left) |
| `make route_eco` | up to 8 more passes of the detailed router over the violations it left, with every wire kept |
| `make antenna` | diodes and, where they do not mend a net, a buffer, with every placed cell locked, in rounds that go on while routing leaves no more violations than before them; each reroute bounded by the block's `flow/BLOCK/reroute_settings.tcl` where it has one |
| `make eco` | buffers ahead of early clock gates, a clock buffer of their own for early port registers and one taken out above late ones (where the block sets `eco_port_register_skew_ns`), data outputs over 8 loads split, upsized or buffered cells on missing paths, delay cells at flop and memory inputs under 0.03 ns of hold, and grown port pins on the extracted database, with only the touched nets rerouted (the incremental global route allows congestion, so that it keeps other nets' wires) and the cells at violations the reroute leaves padded and legalized again, in two rounds (the second on the first round's extraction) |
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
than 0.25 ns (engine) or 0.45 ns (top) before the registers' mean, gives
the engine's port registers that arrive more than 0.25 ns before the port
registers' mean a clock buffer of their own on their leaf net, and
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
