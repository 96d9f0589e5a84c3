# SCAN SHIFT AND X CHECKS
BUILD_DIR ?= build/estevan_wce
NETLIST   ?= $(BUILD_DIR)/placed.v
SCAN_WORK ?= $(BUILD_DIR)/scan
XCHECK_WORK ?= $(BUILD_DIR)/xcheck
CASES_WORK ?= $(BUILD_DIR)/check_cases

include tools/checks_tools.mk

.PHONY: scan-sim xcheck check-cases mutant-proofs

scan-sim:
	python3 scripts/scan_shift.py --netlist $(NETLIST) --work $(SCAN_WORK)

xcheck:
	scripts/xcheck.sh --work $(XCHECK_WORK)

# Every check must fail on each of its bad inputs.
check-cases:
	tests/cases/run_cases.sh --netlist $(NETLIST) --work $(CASES_WORK)

# The two mutant survivors must be proved equal to the RTL, and the bad
# mutant must be found different (exit 1, not a crash or no answer). About
# 35 minutes, outside CI.
mutant-proofs:
	$(MUTANT_PROOF) 19
	$(MUTANT_PROOF) 109
	status=0; $(MUTANT_PROOF) bad || status=$$?; test $$status -eq 1
