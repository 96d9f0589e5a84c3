# B0 STEPPING
# The frozen A0 sources stay in rtl/. B0 is rtl/ with eco/b0/rtl.patch
# applied, in a copy under build/b0/src, synthesized into build/b0.
B0_SRC         := build/b0/src
B0_PATCH       ?= eco/b0/rtl.patch
B0_SYNTH_FILES := $(patsubst rtl/%,$(B0_SRC)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: b0-src b0-synth

# A hunk that needs an offset or fuzz means that rtl/ moved under the patch.
b0-src:
	rm -rf $(B0_SRC)/rtl && mkdir -p $(B0_SRC)
	cp -r rtl $(B0_SRC)/rtl
	patch -d $(B0_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(B0_PATCH) > $(B0_SRC)/patch.log \
	  || { cat $(B0_SRC)/patch.log; exit 1; }
	@! grep -i "hunk\|fuzz\|offset" $(B0_SRC)/patch.log

b0-synth: b0-src
	$(MAKE) --no-print-directory synth BUILD_DIR=build/b0 RTL_FILES="$(B0_SYNTH_FILES)"
