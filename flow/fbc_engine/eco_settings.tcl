# Engine eco stage settings

# Port-register clock skew (flow/stages/port_skew.tcl): sign-off holds the engine's port
# registers within 0.3 ns of their mean; in sign-off of the engine built on commit
# ce6eaaf, res_data[19] was clocked 0.372 ns before it, and 12 of 272 port registers
# were over. Leaf nets' port registers more than 0.25 ns early get a buffer of their
# own. The clock, the reset and the scan and test ports are left out, as the functional
# mode holds or ignores them. On the next build's global route (estimated wires) the
# pass took the earliest port register from 0.267 ns before the mean to within 0.25 ns
# with 6 buffers; the 16 bank request registers, 0.356 ns after the mean there, it does
# not move.
set eco_port_register_skew_ns 0.25
set eco_port_skew_skipped {clk rst_n scan_en test_mode scan_in scan_out}
