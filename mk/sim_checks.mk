# Simulation checks

SIM_CHECKS_DIR ?= build/checks

# four-state reset simulation of the RTL, with the fault runs that must fail
.PHONY: reset-x
reset-x:
	python3 tests/reset_x/run_reset_x.py --self-test --build $(SIM_CHECKS_DIR)/reset_x

# Scan shift through every chain of the netlists. Point the variables at the placed
# netlists (4_place.v) before the final ones exist.
SCAN_ENGINE_NETLIST ?= build/fbc_engine/6_final.v
SCAN_TOP_NETLIST ?= build/fbc_top/6_final.v
SCAN_ARGS ?=

.PHONY: scan-shift scan-shift-self-test
scan-shift:
	python3 tests/scan/run_scan_shift.py --engine $(SCAN_ENGINE_NETLIST) --top $(SCAN_TOP_NETLIST) --build $(SIM_CHECKS_DIR)/scan $(SCAN_ARGS)

scan-shift-self-test:
	python3 tests/scan/run_scan_shift.py --level engine --engine $(SCAN_ENGINE_NETLIST) --self-test --build $(SIM_CHECKS_DIR)/scan $(SCAN_ARGS)
