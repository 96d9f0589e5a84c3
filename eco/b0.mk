# B0 STEPPING
# The frozen A0 sources stay in rtl/. B0 is rtl/ with eco/b0/rtl.patch
# applied, in a copy under build/b0/src, synthesized into build/b0 (build/b0_1ghz
# for the 1 GHz grade).
B0_SRC         := $(B0_BUILD)/src
B0_PATCH       ?= eco/b0/rtl.patch
B0_SYNTH_FILES := $(patsubst rtl/%,$(B0_SRC)/rtl/%,$(RTL_FILES))

.PHONY: b0-src b0-synth

# A hunk that needs an offset or fuzz means that rtl/ moved under the patch.
b0-src:
	rm -rf $(B0_SRC)/rtl && mkdir -p $(B0_SRC)
	cp -r rtl $(B0_SRC)/rtl
	patch -d $(B0_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(B0_PATCH) > $(B0_SRC)/patch.log \
	  || { cat $(B0_SRC)/patch.log; exit 1; }
	@! grep -i "hunk\|fuzz\|offset" $(B0_SRC)/patch.log

b0-synth: b0-src
	$(MAKE) --no-print-directory synth BUILD_DIR=$(B0_BUILD) RTL_FILES="$(B0_SYNTH_FILES)"

# MUTANT PROOFS ON B0
# B0's drain scheduler is A0's with one more output, busy. Sign-off's mutants
# on B0 leave the A0 survivors 19 and 109; each is built from its patch on
# B0's copy and proved equal with busy compared too, and the bad mutant must
# be found different (exit 1). About 30 minutes, outside CI.
.PHONY: b0-mutant-proofs
b0-mutant-proofs: b0-src
	MUTANT_RTL=$(B0_SRC)/rtl MUTANT_TAG=b0_ $(MUTANT_PROOF) 19
	MUTANT_RTL=$(B0_SRC)/rtl MUTANT_TAG=b0_ $(MUTANT_PROOF) 109
	status=0; MUTANT_RTL=$(B0_SRC)/rtl MUTANT_TAG=b0_ $(MUTANT_PROOF) bad || status=$$?; test $$status -eq 1
