# SCAN SHIFT AND X CHECKS
BUILD_DIR ?= build/estevan_wce
NETLIST   ?= $(BUILD_DIR)/placed.v
SCAN_WORK ?= $(BUILD_DIR)/scan
XCHECK_WORK ?= $(BUILD_DIR)/xcheck
CASES_WORK ?= $(BUILD_DIR)/check_cases

include tools/checks_tools.mk

.PHONY: scan-sim xcheck check-cases

scan-sim:
	python3 scripts/scan_shift.py --netlist $(NETLIST) --work $(SCAN_WORK)

xcheck:
	scripts/xcheck.sh --work $(XCHECK_WORK)

# Every check must fail on each of its bad inputs.
check-cases:
	tests/cases/run_cases.sh --netlist $(NETLIST) --work $(CASES_WORK)
