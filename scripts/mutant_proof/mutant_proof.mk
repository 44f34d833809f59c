# ==============================================================================
# mutant_proof.mk: formal proofs of the surviving mutants
# ==============================================================================

MUTANT_PROOF_DIR := build/mutant_proof
MUTANT_PROOFS    := 16 21 22 102 control edge_control

.PHONY: prove-mutants

# Runs outside CI. The two controls are caught by their miters, so their
# proofs must fail with a counterexample for the target to pass.
prove-mutants:
	@status=0; for mutant in $(MUTANT_PROOFS); do \
	  tclsh scripts/mutant_proof/prove_mutant.tcl $$mutant $(MUTANT_PROOF_DIR)/$$mutant || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "prove-mutants: FAIL, logs in $(MUTANT_PROOF_DIR)"; exit 1; fi; \
	echo "prove-mutants: PASS"

# Release 1.3's survivor, proved on its patched copy with a control of its own.
MUTANT_PROOFS_LP := lp11 lp_control

.PHONY: prove-mutants-lp
prove-mutants-lp:
	@$(MAKE) --no-print-directory lp-src
	@status=0; for mutant in $(MUTANT_PROOFS_LP); do \
	  MUTANT_RTL_DIR=$(LP_SRC)/rtl tclsh scripts/mutant_proof/prove_mutant.tcl $$mutant $(MUTANT_PROOF_DIR)/$$mutant || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "prove-mutants-lp: FAIL, logs in $(MUTANT_PROOF_DIR)"; exit 1; fi; \
	echo "prove-mutants-lp: PASS"
