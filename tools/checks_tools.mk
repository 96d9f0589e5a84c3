# SIMULATOR OF THE PROJECT'S OWN CHECKS
# The scan shift and X checks call the hook below, which holds the simulator's
# command line. Both run in four states and start from X.
CHECK_SIMULATOR ?= $(CURDIR)/tools/simulate.sh
SIMULATOR       ?= poppy
CHECK_THREADS   ?= 4
CHECK_SEED      ?= 1
export CHECK_SIMULATOR SIMULATOR CHECK_THREADS CHECK_SEED

# MUTANT PROOFS
# Equivalence checking first; the open property checker only where it gives
# no answer.
MUTANT_PROOF ?= $(CURDIR)/tools/mutant_proof.sh
export MUTANT_PROOF

# EQUIVALENCE VERDICTS
# Passes only on the verdict expected (equivalent or different) in a job
# folder of the equivalence macro.
EQUIV_VERDICT ?= $(CURDIR)/tools/equiv_verdict.sh
