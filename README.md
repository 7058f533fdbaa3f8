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

![Top routed around the engine on the 1,343.04 um die with the reply mends (run top_v9, finish stage)](runs/fbc_top_v9_routed.png)

Run top_v11 (placement density 0.5) has no committed picture yet.

## State of the design

The design is **not signed off**. Neither level has a clean routed and
finished database from the current flow, and the last whole sign-off runs
(on the first pass's databases) end in SIGNOFF OPEN at both levels.

The RTL passes all 12 runs of its testbench against the bit-exact model
and the four-state reset and scan shift simulations, and the coverage
bars at both levels. The top's mutant figure is 25 of 30 against 85% (listed),
since three of the five survivors change no port and two change only the
cycle of an event that no document fixes. Since the freeze, the first
refill frame after squelch is fresh, so a band that the squelch's last
packet adds starts from zero there, and status replies and read packets
no longer push RX sample to residual past 5.0 us. Each queued read keeps
the registers as they stood at its packet, so a write or malformed packet
right behind a read goes on without waiting for the reply, and 663 cycles
is the worst with one to four reads a frame, with or without a write
behind them (670 to 706 before). A reply lets at most one block go ahead
of it, so it no longer waits for as long as blocks keep coming behind a
stalled output (records "Refill zero flag and status replies" and "Writes
behind reads and replies under back-pressure").

No detailed route of the engine at the specification's 58% start ended
clean (15 violations at best, record "Engine at 58%"), so the engine is
back on the die of its first pass, 1,343.04 um at a 45.6% start (listed),
with its pins within 586 um of the channel, as the top's floorplan rule
and the port budgets assume. On it, detailed routing of the synthesis that
collects register arrays without Yosys's memory pass stalled at 1,059
violations (run engine_v2), while the first pass's engine, synthesized with
that pass, routed clean. The engine's synthesis therefore runs the memory
pass again, which renames registers for sign-off's pairing (listed). With
it a scratch trial ended at 102 violations and route_eco at 101, beside the
south end of the pins, where the cells stood at up to 92% of the area (run
engine_t1_route); with the cells there padded too, the detailed route of
run engine_v3 ended at 123 violations after its 25 passes, 120 of them inside the padding, so
that did not cure the spot (record "Engine back on the first pass's die").
The same settings with the tree's fanout split (run engine_v4, 14 threads
from the tree stage on) ended at 34 violations, all at the same spot
and route_eco's first 5 passes at 33, stopped in its sixth for the landing. Sign-off of the engine built from a clean checkout of
commit ce6eaaf failed on 4 routing and LVS shorts at that spot, 60 nets
over the antenna ratio, 9 tree root buffers at a fanout of 16 against 8 and
port skew of 0.372 ns against 0.3 ns (listed). The tree stage now splits a
tree buffer over the fanout limit (0 fanout violations at engine_v4's tree
stage), the antenna stage's rounds run while routing leaves no more
violations than before them, and the eco stage gives early port registers
a clock buffer of their own; none of the three has been judged by sign-off,
since engine_v4 has not gone past route_eco (record "Engine sign-off items
of a clean-checkout build"). Until an engine
routes clean, the first pass's routed engine stands in for the engine's
sign-off; its whole run after the eco stage passes 23 checks, drc and
slack among them.

The top around this engine sits on a die of 5,316.48 x 3,322.62 um
(17.66 mm2, listed against 15.7 mm2). All 43 rules of its floorplan check
pass on the placed top, the engine pins among them, and CI holds the top's
floorplan and grid to those rules. Laid out with the reply mends of commit
0e5cb37 and the settings of run top_v8, which had finished at +0.004 ns,
it routed clean but missed setup by 1.697 ns at the slow corner (run
top_v9). Its worst paths ran in the receive filterbank's accumulators,
whose cells the placement density of 0.35 had spread past the room north
of bank 0, so that their nets went round bank 0's coefficient memory, which
no net crosses north to south (record "Filterbanks on their side of the
bank stack"). The top now places at a density of 0.5, on parasitic
estimates that follow the engine's calibration (capacitances 1.2 times,
the technology LEF's wire resistance, 20 ohms a via), and its global-route
stage legalizes with the whole die in reach, where two runs had failed on
wire buffers beyond the default reach (DPL-0036). Regions that held each
filterbank on its side of the stack in global placement were tried and
dropped: they pushed the cells they left out, such as the registers the
receive filterbank feeds, into bank 0's pin channel. Run top_v11 (this
flow, 4 to 14 threads) routed clean with 0 violations and 0 nets over the
antenna ratio, and its finish stage reads -0.341 ns setup (TNS -2.70 ns)
and +0.030 ns hold on the flow's extraction, against top_v9's -1.697 ns
(listed). In sign-off with --only slack,clocks,electrical, top_v11 misses
setup by 0.341 ns on 15 endpoints and port skew by 0.103 ns (0.603 against
0.5 ns), passes hold (+0.030 ns), clock-pin slew and electrical (listed).
Both misses trace to the receive filterbank's clock gate, which drives its
long output wire at 1.29 ns of slew, so that its registers are clocked 0.4
to 0.7 ns late; the eco stage now buffers such a gate's output and gives
useful skew to late flop inputs that have output slack (record "Slow
clock-gate output and useful skew at the top"), and no top laid out with
that stage has been signed off yet. The flow was rebuilt from synthesis on the memory-pass engine's planning views (run top_v12): placement at -0.022 ns and global route at -1.057 ns setup and -0.270 ns hold, as the flow estimates them; its detailed route ended at 0 violations after 5 passes, and the run was stopped in the route stage's antenna repair for the landing, so no top has yet been laid out or signed off with the eco stage's gate drive and useful skew.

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
| Engine setup after placement, slow corner | WNS >= -0.375 ns | +0.011 ns, TNS 0, 45.6% start on the 1,343.04 um die, memory-pass synthesis, two padding regions, with scan chains, ideal clocks (estimate) | engine_v3_place, runs/fbc_engine_return.rst, section "Memory pass and the second padding region" | d629b54 |
| Engine at global route, slow corner | no limit | +0.013 ns setup (TNS 0), +0.100 ns hold, utilization 0.553, no overflow (estimate) | engine_v3_grt, runs/fbc_engine_return.rst, section "Memory pass and the second padding region" | d629b54 |
| Engine clock insertion, slow corner | <= 2.4 ns | 1.11 to 2.38 ns at the tree stage of engine_v2 (placement estimate); 2.183, 2.521 and 2.751 ns (min, mean, max) at global route at 58% (engine58_f250); no routed engine to judge (listed miss) | runs/fbc_engine_return.rst, runs/fbc_engine_start58.rst, section "Clock insertion" | 7c76d02, da144f0 |
| Engine detailed route | 0 violations | 34 violations after its 25 passes (engine_v4, 14 threads, tree fanout split; route_eco 33 after 5 of its 8 passes, stopped); 123 after its 25 passes (engine_v3, second padding region, 8 threads; route_eco not run); 102 after 24 passes and 101 after route_eco with the memory pass alone (engine_t1_route); 1,059 without it (engine_v2) (listed miss) | engine_v4, runs/fbc_engine_signoff_items.rst; engine_v3, runs/fbc_engine_return.rst | 4aa43c2, d629b54 |
| Engine die area | <= 1.55 mm2 | 1.80 mm2 (1,343.04 um), the die on which the engine routed clean; 1.42 mm2 at 58% has no clean route (listed miss) | runs/fbc_engine_return.rst | 7c76d02 |
| Engine routed, slow corner, extracted | WNS >= 0, hold >= 0 | setup +0.0346 ns, hold +0.0323 ns, recovery met, 0 routing violations, 0 antenna nets on the first pass's engine after its eco stage (before it, setup -0.144 ns and recovery -0.098 ns) | runs/fbc_engine_signoff.rst, section "After the eco stage" | 54f06ee |
| Top die area | <= 15.7 mm2 | 17.66 mm2 (5,316.48 x 3,322.62 um) around the engine of 1,343.04 um (listed miss); 14.60 mm2 around the engine at 58% | top_v9 floorplan, runs/fbc_top_writes_behind_reads.rst; runs/fbc_top_58_route.rst | dac0d6f, a473600 |
| Top setup after placement, slow corner | WNS >= -0.375 ns | -0.022 ns, TNS -0.03 ns, ideal clocks, calibrated estimates, on the planning views of engine_v3 (estimate) | top_v12_place, runs/fbc_top_gate_drive.rst | d629b54 |
| Top trunk, clock pin to engine clock pins | <= 0.7 ns | 1.900 ns, the engine pins' arrival at the tree stage of top_v9 (estimate, listed miss) | top_v9_cts, runs/fbc_top_writes_behind_reads.rst | dac0d6f |
| Top registers against the engine registers' mean | within 0.25 ns | 9,038 of 12,272 sinks at the tree stage of top_v9, against 11,886 of 12,095 on top_v8 (estimate, listed miss under top_trunk) | top_v9_cts, runs/fbc_top_writes_behind_reads.rst | dac0d6f |
| Top after the tree and global route | no limit | tree stage setup -0.976 ns (TNS -63.73 ns), hold +0.065 ns; global route -2.817 ns before repair, -0.880 ns after setup repair, no overflow, as the flow times them (estimates, top_v12) | top_v12_cts, top_v12_grt, runs/fbc_top_gate_drive.rst | d629b54 |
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
| `top_route` | The top on the mended RTL (top_v11) routes clean and finishes 0.341 ns short of setup, on engine views from a detailed route as it ended; the step fails until the top reaches its GDS on the engine's final views. |
| `fbc_top:slack:setup/func/slow_1p08V_125C` | Setup misses by 0.341 ns at the slow corner on top_v11 (15 endpoints, the `rx_bin_data` registers), launched late by the receive filterbank's slow clock gate; the eco stage now buffers such a gate and gives useful skew to such registers, and no top laid out with it has been signed off. |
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
| `fbc_engine:antenna:nets` | That build had 60 nets over the antenna ratio (worst 458.52 against 200), because the antenna stage ran no round while routing violations were left; the rounds now run while routing leaves no more violations than before them, and no engine laid out so has been signed off. |
| `fbc_engine:electrical:fanout/*` | That build had 9 root buffers of gated branches at a fanout of 16 against 8, at every corner in the functional mode, and 3 more electrical items failed that its summary gives only as a count (taken to be the shift mode's fanout items; not checked); the tree stage now copies such a buffer, which leaves 0 fanout violations at the tree stage, and no engine laid out so has been signed off. |
| `fbc_engine:clocks:port_skew/*` | That build's port skew was 0.37186 ns against 0.3 ns at the slow corner (res_data[19] early); the eco stage now gives early port registers a clock buffer of their own, not yet run on a routed engine; 16 bank request registers read 0.356 ns late at global route (estimate), which that pass does not move. |
| `engine_route` | On the 1,343.04 um die the engine's detailed route stalled at 1,059 violations without Yosys's memory pass (engine_v2) and at 102 with it (engine_t1_route, route_eco 101), at the south end of the pins; with that spot padded too it ended at 123 violations after its 25 passes, 120 of them inside the padding (engine_v3), and with the tree's fanout split at 34 (engine_v4, 14 threads), and route_eco's first 5 passes at 33, stopped in its sixth for the landing. The first pass's engine routed clean on this die. The step fails until the engine reaches its GDS with 0 violations. |
| `top_trunk` | The top's trunk reaches the engine pins at 1.900 ns against the 0.7 ns budget, and 3,234 of 12,272 clock sinks lie more than 0.25 ns from the target (top_v9, tree stage); the step judges both on the final databases. |
| `engine_insertion` | The engine's registers sat 1.11 to 2.38 ns behind its clock pin at the tree stage of engine_v2 and up to 2.751 ns at global route at 58%, against 2.4 ns, because the root tree and each gate's own tree stand in series; the step judges it on the final databases, which do not exist yet. |
| `engine_start` | The engine starts at 45.6% on its 1,343.04 um die against the specification's 58%, at which no detailed route ended clean. |

Not yet run on the current flow (runs engine_v4 and top_v12): the engine's
antenna and later stages, its sign-off and GDS; the end of the top's
route stage (stopped in its antenna repair after a detailed route with 0
violations), its eco and finish stages, GDS, drc, lvs, gatesim and a whole
sign-off run, flat timing and the own checks on the routed databases.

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
steps took 1,065 s) with nothing else running. The flow targets below build one level in build/BLOCK, with
`BLOCK=fbc_engine` (the default) or `BLOCK=fbc_top`. Set `THREADS` for the
OpenROAD stages (the recorded runs used 3 to 12).

| Target | Builds |
|---|---|
| `make synth` | netlist from Yosys (build/synth/BLOCK.v) |
| `make floorplan`, `make pdn` | die, macros, pins and power grid |
| `make global-place` | global placement alone, as CI uses it |
| `make place`, `make cts`, `make grt` | placement, clock tree (a tree buffer over the kit's fanout limit of 8 is copied beside itself, its loads split by place), global route with repair |
| `make route` | detailed route, with the database before antenna repair kept as `6_route_drt.odb` (antenna repair is skipped while violations are left) |
| `make route_eco` | up to 8 more passes of the detailed router over the violations it left, with every wire kept |
| `make antenna` | diodes and, where they do not mend a net, a buffer, with every placed cell locked, in rounds that go on while routing leaves no more violations than before them |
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
