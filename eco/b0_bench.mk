# B0 TESTBENCH
# The B0 model and testbench are the A0 ones with eco/b0/bench.patch applied,
# in a copy beside the B0 RTL. The design's own list takes at most twelve
# runs: the seven pair-mode runs and the five A0 runs that carry the workload,
# the shared traffic, the configuration and the link limit. The other seven A0
# runs stand in the B0 sign-off configuration as an extra bench, and b0-traces
# holds all twelve A0 runs on the B0 RTL to the A0 traces.
B0_DESIGN_RUNS := "+test=random +seed=1" "+test=random +seed=2 +shared" "+test=config +seed=7" \
    "+test=workload +seed=11" "+test=linklimited +seed=12" \
    "+test=pair_config +seed=13" "+test=ordering +seed=14 +pair" "+test=packing +seed=15 +pair" \
    "+test=reset_core +seed=16 +pair" "+test=reset_pcie +seed=17 +pair" "+test=random +seed=18 +pair" \
    "+test=random +seed=19 +shared +pair"
B0_SRC         ?= $(B0_BUILD)/src
B0_DESIGN      ?= $(B0_BUILD)/design.json
B0_SIGNOFF     := signoff/estevan_wce_b0$(GRADE_SUFFIX).toml
B0_BENCH_BUILD := $(B0_BUILD)_bench

B0_RTL_FILES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(B0_DESIGN))
B0_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(B0_DESIGN))
B0_BENCH_RUNS  = $(shell python3 -c 'import json, sys, tomllib; \
    runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
    runs += [a for extra in tomllib.load(open(sys.argv[2], "rb")).get("extra_bench", []) for a in extra["plusargs"]]; \
    print(" ".join(a.replace(" ", ",") for a in runs))' $(B0_DESIGN) $(B0_SIGNOFF))

.PHONY: b0-bench-src b0-bench b0-traces

b0-bench-src: b0-src grade-design
	@test -f eco/b0/bench.patch || { echo "b0-bench-src: eco/b0/bench.patch is missing"; exit 1; }
	rm -rf $(B0_SRC)/model $(B0_SRC)/tb $(B0_SRC)/design.json
	cp -r model tb $(B0_SRC)/
	cp $(GRADE_DESIGN) $(B0_SRC)/design.json
	patch -p1 -s -d $(B0_SRC) --no-backup-if-mismatch < eco/b0/bench.patch
	python3 -c 'import json, sys; \
	  source = sys.argv[1]; design = json.load(open(source + "/design.json")); \
	  design["files"] = [source + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [source + "/" + name for name in design["bench"]["files"]]; \
	  design["model"] = source + "/" + design["model"]; \
	  design["bench"]["plusargs"] = sys.argv[3:]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(B0_SRC) $(B0_DESIGN) $(B0_DESIGN_RUNS)

# Every run of the B0 design and of its extra bench, on the B0 RTL.
b0-bench: b0-bench-src
	$(MAKE) --no-print-directory bench BUILD_DIR=$(B0_BENCH_BUILD) RTL_FILES="$(B0_RTL_FILES)" \
	  BENCH_FILES="$(B0_BENCH_FILES)" BENCH_RUNS="$(B0_BENCH_RUNS)"

# With pair mode off, B0 must give the A0 port traces cycle for cycle. The
# twelve A0 runs go through the A0 testbench with +trace, once on each RTL.
# Their writes of CTRL all have some of bits 15:1 set, which B0 ignores as A0
# does. B0_TRACE_RTL can point at another copy of the B0 RTL.
B0_TRACE_RTL ?= $(B0_SRC)/rtl
B0_TRACE_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") + ",+trace" for a in json.load(open("$(GRADE_DESIGN)"))["bench"]["plusargs"]))')

b0-traces: b0-src
	rm -rf $(B0_BENCH_BUILD)/traces
	$(MAKE) --no-print-directory bench BUILD_DIR=$(B0_BENCH_BUILD)/traces/a0 BENCH_RUNS="$(B0_TRACE_RUNS)"
	$(MAKE) --no-print-directory bench BUILD_DIR=$(B0_BENCH_BUILD)/traces/b0 BENCH_RUNS="$(B0_TRACE_RUNS)" \
	  RTL_FILES="$(patsubst rtl/%,$(B0_TRACE_RTL)/%,$(RTL_FILES))"
	@failed=0; runs=0; for run in $(B0_TRACE_RUNS); do \
	  echo "$$run:"; \
	  runs=$$((runs + 1)); \
	  python3 scripts/compare_traces.py $(B0_BENCH_BUILD)/traces/a0/bench/$$run.log $(B0_BENCH_BUILD)/traces/b0/bench/$$run.log \
	    || failed=$$((failed + 1)); \
	done; \
	echo "b0-traces: $$failed of $$runs runs differ"; \
	[ $$failed -eq 0 ]
