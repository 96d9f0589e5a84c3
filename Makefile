DESIGN    := estevan_wce
BUILD_DIR := build/$(DESIGN)
SHELL     := /bin/bash
export BUILD_DIR

# SOURCES
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_LEF     := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_FILES  := $(sort $(wildcard flow/*.tcl)) flow/config.mk

include tools/tools.mk

# STAGE STAMPS
# A stage is redone when the content of its inputs changes, whatever their dates.
# Each stamp is named after a hash of its inputs and of the stamp before it.
content_hash = $(firstword $(shell (echo "$(1)"; cat $(sort $(2)) /dev/null) | sha256sum))

SYNTH_HASH     := $(call content_hash,$(RTL_FILES),$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)
FLOORPLAN_HASH := $(call content_hash,$(SYNTH_HASH),$(FLOW_FILES) tools/tools.mk)
PLACE_HASH     := $(call content_hash,$(FLOORPLAN_HASH),$(FLOW_FILES))
EQUIV_HASH     := $(call content_hash,$(PLACE_HASH),tools/tools.mk)

SYNTH_STAMP     := $(BUILD_DIR)/stamps/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(BUILD_DIR)/stamps/floorplan.$(FLOORPLAN_HASH)
PLACE_STAMP     := $(BUILD_DIR)/stamps/place.$(PLACE_HASH)
EQUIV_STAMP     := $(BUILD_DIR)/stamps/equiv.$(EQUIV_HASH)

.PHONY: synth floorplan place equiv early check-floorplan ci-flow ci-signoff ci bench model clean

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

early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/placed.def

check-floorplan: place
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/placed.def --config flow/config.mk --pdn flow/pdn.tcl \
	  --netlist $(BUILD_DIR)/synth/$(DESIGN).v --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" $(SRAM_LEF)

ci-flow: place equiv early check-floorplan

# SIGN-OFF CHECKS ON THE SOURCES
ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench -j 4 --out build/signoff/ci

# CONTINUOUS INTEGRATION
# Each step is run even when an earlier one failed, and the last line counts them.
CI_STEPS := ci-signoff place equiv early check-floorplan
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
