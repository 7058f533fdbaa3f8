# Timing and power checks on the final netlists

STA_CHECKS_DIR ?= build/checks
STA_CHECKS_JOBS ?= 2
STA_CHECKS_ARGS ?=

.PHONY: flat-timing idle-power clock-skew sta-checks-self-test

flat-timing:
	python3 scripts/flat_timing.py --jobs $(STA_CHECKS_JOBS) --out $(STA_CHECKS_DIR)/flat_timing $(STA_CHECKS_ARGS)

idle-power:
	python3 scripts/idle_power.py --jobs $(STA_CHECKS_JOBS) --out $(STA_CHECKS_DIR)/idle_power $(STA_CHECKS_ARGS)

clock-skew:
	python3 scripts/clock_skew.py --jobs $(STA_CHECKS_JOBS) --out $(STA_CHECKS_DIR)/clock_skew $(STA_CHECKS_ARGS)

# Each check refuses a set of bad inputs.
sta-checks-self-test:
	python3 scripts/flat_timing.py --self-test --out $(STA_CHECKS_DIR)/flat_timing
	python3 scripts/idle_power.py --self-test --out $(STA_CHECKS_DIR)/idle_power
	python3 scripts/clock_skew.py --self-test --out $(STA_CHECKS_DIR)/clock_skew
	python3 scripts/budgets.py --self-test --out $(STA_CHECKS_DIR)/budgets
