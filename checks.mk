# SCAN SHIFT AND X CHECKS
BUILD_DIR ?= build/estevan_wce
NETLIST   ?= $(BUILD_DIR)/placed.v
SCAN_WORK ?= $(BUILD_DIR)/scan
XCHECK_WORK ?= $(BUILD_DIR)/xcheck
CASES_WORK ?= $(BUILD_DIR)/check_cases

# A speed grade's own checks run at its core period, both the scan shift and
# the X check.
GRADE_PERIOD = $(if $(GRADE),--period-ns $(CORE_PERIOD_NS))

include tools/checks_tools.mk

.PHONY: scan-sim xcheck check-cases mutant-proofs

scan-sim:
	python3 scripts/scan_shift.py --netlist $(NETLIST) --work $(SCAN_WORK) $(GRADE_PERIOD)

xcheck:
	scripts/xcheck.sh --work $(XCHECK_WORK) $(GRADE_PERIOD)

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

# EQUIVALENCE OF ROUTED NETLISTS
# A netlist is compared with its reference as equiv compares the placed one
# (scan_out left out, scan_en at 0, the synthesis stages as hints), in a
# folder of its own. Each comparison is also run on a copy of the netlist
# with its first AND gate made an OR, which must be found different.
.PHONY: routed-equiv equivalence-run
equivalence-run:
	$(equivalence)

# $(1) folder, $(2) netlist, $(3) reference sources, $(4) synthesis stages
define equiv_step
	rm -rf $(1) && mkdir -p $(1)/synth
	cp $(2) $(1)/placed.v
	cp -r $(4) $(1)/synth/stages
	$(MAKE) --no-print-directory equivalence-run BUILD_DIR=$(1) RTL_FILES="$(3)"
endef

define equiv_bad_step
	rm -rf $(1) && mkdir -p $(1)/synth
	python3 -c 'import re, sys; text, n = re.subn(r"\bAND2x2_ASAP7_75t_R\b", "OR2x2_ASAP7_75t_R", open(sys.argv[1]).read(), count=1); \
	  assert n == 1, "no AND gate to change"; open(sys.argv[2], "w").write(text)' $(2) $(1)/placed.v
	cp -r $(4) $(1)/synth/stages
	-$(MAKE) --no-print-directory equivalence-run BUILD_DIR=$(1) RTL_FILES="$(3)"
	$(EQUIV_VERDICT) $(1)/equiv different
endef

# A0's routed netlist against the A0 RTL, outside CI (sign-off's equiv
# compares it with the synthesis netlist). About 3 minutes.
ROUTED_EQUIV_DIR ?= build/routed_equiv$(GRADE_SUFFIX)
routed-equiv:
	@test -f $(BUILD_DIR)/final.v || { echo "routed-equiv: no routed netlist $(BUILD_DIR)/final.v; run make final"; exit 1; }
	$(call equiv_step,$(ROUTED_EQUIV_DIR)/routed,$(BUILD_DIR)/final.v,$(RTL_FILES),$(BUILD_DIR)/synth/stages)
	$(call equiv_bad_step,$(ROUTED_EQUIV_DIR)/bad,$(BUILD_DIR)/final.v,$(RTL_FILES),$(BUILD_DIR)/synth/stages)

# RESETS AT MORE SEEDS
# Outside CI. Both reset tests run at every seed of SEEDS, RESET_JOBS at a
# time, with RESET_FLAGS added to each run. A run passes when the simulator
# exits 0 and its last line is BENCH PASS. b0-reset-seeds does the same on
# the B0 RTL and bench in pair mode. About 30 s for the default 60 seeds.
SEEDS       ?= $(shell seq 100 159)
RESET_TESTS ?= reset_pcie reset_core
RESET_FLAGS ?=
RESET_JOBS  ?= 8
RESET_WORK  ?= $(BUILD_DIR)/reset_seeds

.PHONY: reset-seeds b0-reset-seeds

reset-seeds:
	rm -rf $(RESET_WORK) && mkdir -p $(RESET_WORK)
	printf '%s\n' $(RTL_FILES) $(wildcard rtl/macros/*.sv) $(BENCH_FILES) > $(RESET_WORK)/files.f
	@for test in $(RESET_TESTS); do for seed in $(SEEDS); do echo $$test $$seed; done; done | \
	  CHECK_THREADS=1 xargs -P $(RESET_JOBS) -n 2 sh -c '$(CHECK_SIMULATOR) rtl $(RESET_WORK)/files.f $(BENCH_TOP) \
	    $(RESET_WORK)/$$0_$$1.log 300 +test=$$0 +seed=$$1 $(RESET_FLAGS) +period_ns=$(CORE_PERIOD_NS); echo $$? > $(RESET_WORK)/$$0_$$1.rc'
	@passed=0; failed=0; \
	for test in $(RESET_TESTS); do for seed in $(SEEDS); do \
	  run=$(RESET_WORK)/$${test}_$$seed; \
	  if [ "$$(cat $$run.rc 2>/dev/null)" = 0 ] && [ "$$(tail -1 $$run.log 2>/dev/null)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "$$test seed $$seed: $$(grep -m1 'BENCH FAIL' $$run.log 2>/dev/null || tail -1 $$run.log 2>/dev/null)"; \
	  fi; \
	done; done; \
	echo "reset-seeds: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

b0-reset-seeds: b0-bench-src
	$(MAKE) --no-print-directory reset-seeds RTL_FILES="$(B0_RTL_FILES)" BENCH_FILES="$(B0_BENCH_FILES)" \
	  RESET_FLAGS=+pair RESET_WORK=$(B0_BUILD)/reset_seeds
