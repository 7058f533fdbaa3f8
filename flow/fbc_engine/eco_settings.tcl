# Engine eco stage settings

# Port-register clock skew (flow/stages/port_skew.tcl): sign-off holds the engine's port
# registers within 0.3 ns of their mean; in sign-off of the engine built on commit
# ce6eaaf, res_data[19] was clocked 0.372 ns before it, and 12 of 272 port registers
# were over. Leaf nets' port registers more than 0.25 ns early get a buffer of their
# own, and late ones lose the single-load clock buffer above them. The clock, the reset
# and the scan and test ports are left out, as the functional mode holds or ignores
# them. On engine_v4's routed wires (estimate) the pass took 11 registers up to 0.285 ns
# early and 16 bank request registers 0.333 ns late to within 0.238 ns of the mean.
set eco_port_register_skew_ns 0.25
set eco_port_skew_skipped {clk rst_n scan_en test_mode scan_in scan_out}
