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

The design is **not signed off**. The RTL passes every run of its
testbench against the bit-exact model, and both levels have been placed
(the top on an earlier netlist and a placeholder engine view). Timing after
placement, the cell counts and the top's global route miss their targets;
the clock tree, routing and sign-off runs are the next work. The table
gives each target against its latest measurement and the run that made
it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Saturated RX rate | >= 15.36 Msps | 18.71 Msps | bench run workload (runs/rtl_bench_and_size.rst) |
| RX sample to residual | <= 5000 ns | 4965 ns worst, 4582.5 ns at saturation | bench runs (runs/rtl_bench_and_size.rst) |
| Reference one sample late | 5000 ns + its delay | 4987.5 ns | bench run late_ref |
| Bank latency, all 16 pairs | equal, <= 7 cycles | 6 cycles on every pair | tests/bank_latency |
| Engine setup after placement, slow corner | WNS >= -0.375 ns | -9.728 ns after global placement (current RTL); -2.646 ns placed (first engine version) | runs/fbc_engine_current_repair.rst, runs/fbc_engine_place.rst |
| Top setup after placement, slow corner | WNS >= -0.375 ns | -0.420 ns (ideal clocks) | runs/fbc_top_place_current.rst |
| Top trial global route | no overflow | 4052 overflow (12 iterations) | runs/fbc_top_trial_route.rst |
| Engine cells | about 15,000 | 52,851 without buffers (TAPS 6) | runs/rtl_bench_and_size.rst |
| Top cells | about 16,000 | 83,699 without buffers (71,147 logic cells), engines excluded | runs/fbc_top_place_current.rst |
| Engine last residual of a frame | <= 62 cycles after slot 0 | up to 68 cycles (listed miss) | tests/engine |
| Idle power ratio | <= 15% | not measured yet | |
| Flat timing, clock tree, routing, IR drop, DRC, LVS | sign-off | not run yet | |

The figures rest on the kit's SRAM Liberty and on placement without a clock
tree or extracted parasitics, so the timing figures are estimates. Misses
that the checks of every landing see stand in `signoff/pending`.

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

`make synth`, `make floorplan`, `make global-place`, `make place` (and `cts`, `route`,
`finish`, `abstract`) build the engine in build/fbc_engine; `make top`
builds the top through a trial global route. A stage is rebuilt when the
content of its inputs changes. `scripts/ci.sh` runs the checks of every
landing.
