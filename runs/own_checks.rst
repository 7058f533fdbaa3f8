Own checks: first runs
======================

Each check is run by make and shown to fail on bad inputs by its own
self-test. None has run on routed databases yet, because neither level
reached ``6_final`` in this pass; the figures below name the databases they
came from.

=====================  ==========================  =====================================  ==========
Check                  Command                     Input                                  Result
=====================  ==========================  =====================================  ==========
four-state reset       ``make reset-x``            RTL, both levels                       pass
scan shift             ``make scan-shift``         engine and top ``4_place.v``           pass
flat timing            ``make flat-timing``        engine and top ``5_cts`` (estimate)    fail
idle power ratio       ``make idle-power``         engine and top ``5_cts`` (estimate)    pass
clock skew             ``make clock-skew``         engine and top ``5_cts`` (estimate)    measured
bank latency           ``make own-checks``         RTL                                    pass
floorplan and scan     ``make check-floorplan``    engine ``3_global_place`` (CI)         pass
=====================  ==========================  =====================================  ==========

Four-state reset
----------------

Icarus, from an all-X start, reset for 4 cycles, the memory clear, idle
inputs with X data, then case ``reset_b``. The top ran 4,358 cycles and
matched all 496 residual samples and 9 status words. The engine alone
replayed ``u_engine0``'s ports from that run for 4,482 cycles with no
unknown control output and no mismatch. The self-test catches 6 of 6
faults (no reset, an X forced on a control output, an X on a data output
with its valid high, at both levels). A one-cycle reset also passes,
because every flop has an asynchronous reset, so only a missing reset is
caught as "too short".

Scan shift
----------

Verilator with cells from the Liberty and own clock-gate models. The
engine's placed netlist has 6,975 scan flops in chains of 3,487 and 3,488;
the top's 12 chains run bits 7 to 0 through the four engines and bits 8 to
11 through 2,966, 2,967, 2,967 and 2,967 top flops. Every shift length
equals the netlist's count and at least 256 pattern bits came out intact.
The self-test cuts one chain link and ties one scan enable low; both fail.
The simulation has no delays, so hold on the shift paths is left to
static timing.

Flat timing and clock skew
--------------------------

These ran on the top's tree stage of the record "Top clock tree on the
engine views from its tree stage", whose floorplan was not valid (engines
overlapping), so they show the method and the size of the clock offset, not
the design's final timing. The engine figures stand: at the slow corner the
engine's own insertion is 2.154 / 2.499 / 2.758 ns (min, mean, max) and its
skew 0.603 ns, with the port registers within 0.27 ns (inputs) and 0.34 ns
(outputs). Its views give a ``max_clock_tree_path`` of 2.101 ns, 0.4 ns
below the mean, which is one cause of the 1.3 ns offset between engine and
top registers found by flat timing.

Idle power
----------

Standard-cell power with squelch on and adaptation frozen, against the
12-band workload, at the typical corner, from the check's own stimulus
(``tests/power/fbc_power_tb.sv``) over frames 100 to 200:

==============================================  =========  =========  =======
Netlists                                        idle, mW   full, mW   ratio
==============================================  =========  =========  =======
synthesized, before the squelch gating change   268.2      865.2      31.0%
synthesized, after it                           42.5       835.7      5.08%
tree stage, estimated parasitics                45.9       804.2      5.71%
==============================================  =========  =========  =======

All are estimates: no extracted parasitics, and the activity came from RTL
slightly newer than the netlists' synthesis (the check prints a note). The
limit is 15%.
