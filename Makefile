DESIGN    := estevan_wce
SHELL     := /bin/bash

# SPEED GRADES
# The 900 MHz part is built by default. GRADE=1ghz builds the 1 GHz grade,
# clk_core at 1.0 ns, from the same RTL with its own constraints, design
# description, build folders, sign-off configurations and flow settings.
GRADE ?=
ifeq ($(GRADE),)
GRADE_SUFFIX   :=
CORE_PERIOD_NS := 1.111
GRADE_DESIGN   := design.json
else ifeq ($(GRADE),1ghz)
GRADE_SUFFIX   := _1ghz
CORE_PERIOD_NS := 1.0
GRADE_DESIGN    = $(GRADE_BUILD)/design.json
else
$(error GRADE must be empty for the 900 MHz part or 1ghz)
endif
CONFIG_NAME := $(DESIGN)$(GRADE_SUFFIX)
GRADE_BUILD := build/$(CONFIG_NAME)
B0_BUILD    := build/b0$(GRADE_SUFFIX)
BUILD_DIR   := $(GRADE_BUILD)
export GRADE GRADE_SUFFIX BUILD_DIR

# SOURCES
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_LEF     := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_FILES  := $(sort $(wildcard flow/*.tcl)) flow/config.mk $(wildcard flow/grade_$(GRADE).mk tools/grade_$(GRADE).mk)

.DEFAULT_GOAL := views

include tools/tools.mk
include checks.mk
include $(wildcard handoff.mk reports.mk)
include $(sort $(wildcard eco/*.mk))

# STAGE STAMPS
# A stage is redone when the content of its inputs changes, whatever their dates.
# Each stamp is named after a hash of its inputs and of the stamp before it.
content_hash = $(firstword $(shell (echo "$(1)"; cat $(sort $(2)) /dev/null) | sha256sum))

SYNTH_HASH     := $(call content_hash,$(RTL_FILES),$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)
FLOORPLAN_HASH := $(call content_hash,$(SYNTH_HASH),$(FLOW_FILES) tools/tools.mk)
PLACE_HASH     := $(call content_hash,$(FLOORPLAN_HASH),$(FLOW_FILES))
EQUIV_HASH     := $(call content_hash,$(PLACE_HASH),tools/tools.mk)
CTS_HASH       := $(call content_hash,$(PLACE_HASH),tools/tools.mk)
ROUTE_HASH     := $(call content_hash,$(CTS_HASH),)
FINAL_HASH     := $(call content_hash,$(ROUTE_HASH),scripts/threshold_share.py)
GDS_HASH       := $(call content_hash,$(FINAL_HASH),)
VIEWS_HASH     := $(call content_hash,$(FINAL_HASH),)

SYNTH_STAMP     := $(BUILD_DIR)/stamps/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(BUILD_DIR)/stamps/floorplan.$(FLOORPLAN_HASH)
PLACE_STAMP     := $(BUILD_DIR)/stamps/place.$(PLACE_HASH)
EQUIV_STAMP     := $(BUILD_DIR)/stamps/equiv.$(EQUIV_HASH)
CTS_STAMP       := $(BUILD_DIR)/stamps/cts.$(CTS_HASH)
ROUTE_STAMP     := $(BUILD_DIR)/stamps/route.$(ROUTE_HASH)
FINAL_STAMP     := $(BUILD_DIR)/stamps/final.$(FINAL_HASH)
GDS_STAMP       := $(BUILD_DIR)/stamps/gds.$(GDS_HASH)
VIEWS_STAMP     := $(BUILD_DIR)/stamps/views.$(VIEWS_HASH)

.PHONY: synth floorplan place equiv early check-floorplan ci-flow ci-signoff ci bench model clean
.PHONY: cts route final gds views signoff signoff-a0 signoff-b0 signoff-1ghz grade-design

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
equiv: $(EQUIV_STAMP)

$(SYNTH_STAMP):
	rm -f $(BUILD_DIR)/stamps/synth.* $(BUILD_DIR)/stamps/floorplan.* $(BUILD_DIR)/stamps/place.* $(BUILD_DIR)/stamps/equiv.*
	$(synthesize)
	mkdir -p $(dir $@) && touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(BUILD_DIR)/stamps/floorplan.* $(BUILD_DIR)/stamps/place.* $(BUILD_DIR)/stamps/equiv.*
	$(floorplan)
	touch $@

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(BUILD_DIR)/stamps/place.* $(BUILD_DIR)/stamps/equiv.*
	$(place)
	touch $@

$(EQUIV_STAMP): | $(PLACE_STAMP)
	rm -f $(BUILD_DIR)/stamps/equiv.*
	$(equivalence)
	touch $@

# CLOCK TREE TO GDS
# The clock check fails where a port register lies farther from its clock's
# mean arrival than CLOCK_PORT_SKEW_PS at any corner, or a clock pin's slew at
# the typical corner exceeds CLOCK_SLEW_PS. At most MAX_SLVT_PCT of the final
# netlist's cells may be SLVT.
CLOCK_PORT_SKEW_PS ?= 30
CLOCK_SLEW_PS      ?= 60
MAX_SLVT_PCT       ?= 25

cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)
gds: $(GDS_STAMP)
views: $(VIEWS_STAMP)

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(BUILD_DIR)/stamps/cts.* $(BUILD_DIR)/stamps/route.* $(BUILD_DIR)/stamps/final.* $(BUILD_DIR)/stamps/gds.* $(BUILD_DIR)/stamps/views.*
	$(cts)
	touch $@

$(ROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(BUILD_DIR)/stamps/route.* $(BUILD_DIR)/stamps/final.* $(BUILD_DIR)/stamps/gds.* $(BUILD_DIR)/stamps/views.*
	$(route)
	touch $@

$(FINAL_STAMP): | $(ROUTE_STAMP)
	rm -f $(BUILD_DIR)/stamps/final.* $(BUILD_DIR)/stamps/gds.* $(BUILD_DIR)/stamps/views.*
	$(final)
	python3 scripts/threshold_share.py --self-test
	python3 scripts/threshold_share.py --netlist $(BUILD_DIR)/final.v --max-slvt-pct $(MAX_SLVT_PCT)
	touch $@

$(GDS_STAMP): | $(FINAL_STAMP)
	rm -f $(BUILD_DIR)/stamps/gds.*
	$(gds)
	QT_QPA_PLATFORM=offscreen VARS_TCL=$(PNR_OBJECTS)/vars.tcl PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_RESOLUTION=0.3 \
	  PICTURE_FILE=$(BUILD_DIR)/layout.png openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/picture.log; exit 1; }
	touch $@

$(VIEWS_STAMP): | $(GDS_STAMP)
	rm -f $(BUILD_DIR)/stamps/views.*
	$(views)
	touch $@

# The whole sign-off needs up to 36 GB, so nothing else should run beside it.
# A0 is signed off first, then the B0 ECO is made on the A0 layout and signed
# off in turn, with the B0 design list and bench copy that its configuration
# reads (b0-bench-src). Each half also runs alone (signoff-a0, signoff-b0).
# The release bars apply by default: every figure is compared with
# runs/signoff.csv and an open item fails. SIGNOFF_FLAGS= gives a plain run.
SIGNOFF_FLAGS ?= --release
signoff:
	$(MAKE) --no-print-directory signoff-a0
	$(MAKE) --no-print-directory signoff-b0

# RELEASE 1.1 LAYOUTS
# Compares the 900 MHz A0 and B0 layouts and netlists with release 1.1's byte
# for byte. The line table has changed since, so this holds only for sources
# that build release 1.1's layouts, and it is outside make signoff and CI.
.PHONY: rebuild-check
rebuild-check:
	sha256sum --check runs/release_1_1.sha256

signoff-a0: views grade-design
	signoff run signoff/$(CONFIG_NAME).toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory scan-sim NETLIST=$(BUILD_DIR)/final.v
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory check-floorplan

signoff-b0: views
	$(MAKE) --no-print-directory b0-eco
	$(MAKE) --no-print-directory b0-bench-src
	signoff run signoff/$(DESIGN)_b0$(GRADE_SUFFIX).toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory b0-eco-checks

# Both halves of the 1 GHz grade, after or instead of the 900 MHz part's.
signoff-1ghz:
	$(MAKE) --no-print-directory signoff GRADE=1ghz

early: place grade-design
	signoff run signoff/$(CONFIG_NAME).toml --early $(BUILD_DIR)/placed.def

# DESIGN DESCRIPTION OF THE GRADE
# The 1 GHz grade's is design.json with clk_core at the grade's period and the
# grade's functional constraints, written into its build folder.
grade-design:
ifneq ($(GRADE),)
	@mkdir -p $(GRADE_BUILD)
	python3 scripts/grade_design.py --design design.json --period-ns $(CORE_PERIOD_NS) --sdc constraints/func$(GRADE_SUFFIX).sdc \
	  --out $(GRADE_DESIGN)
endif

check-floorplan: place
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/placed.def --config flow/config.mk --pdn flow/pdn.tcl \
	  --netlist $(BUILD_DIR)/synth/$(DESIGN).v --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" $(SRAM_LEF)

ci-flow: place equiv early check-floorplan

# SIGN-OFF CHECKS ON THE SOURCES
ci-signoff: grade-design
	signoff run signoff/$(CONFIG_NAME).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci$(GRADE_SUFFIX)

# CONTINUOUS INTEGRATION
# Each step is run even when an earlier one failed, and the last line counts them.
CI_STEPS := ci-signoff ci-signoff-1ghz place equiv early check-floorplan scan-sim xcheck

.PHONY: ci-signoff-1ghz
ci-signoff-1ghz:
	$(MAKE) --no-print-directory ci-signoff GRADE=1ghz
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench:
	$(simulate)

model:
	model/murphi/run.sh

clean:
	rm -rf $(BUILD_DIR)
