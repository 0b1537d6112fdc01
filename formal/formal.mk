# ============================================================================
# formal.mk : equivalence proof of sign-off mutant 104
# ============================================================================
# Outside CI. Each target writes a mutated copy of rtl/search_ctrl.sv and
# proves it against the original by k-induction (formal/search_ctrl_miter.sv).

FORMAL_DIR       ?= build/formal
FORMAL_SBY       := formal/search_ctrl_mutant.sby
FORMAL_TIMEOUT_S ?= 600

# Conditions under which each mutant inverts previous_scored
MUTANT_104       := burst_phase != 2'd3
MUTANT_104_BAD   := burst_phase == 2'd1

# Mutated copy, proof log and the proof's exit code in FOLDER/rc
define prove_mutant
rm -rf $(FORMAL_DIR)/$(1)
mkdir -p $(FORMAL_DIR)/$(1)
formal/mutate.sh "$(2)" rtl/search_ctrl.sv $(FORMAL_DIR)/$(1)/search_ctrl_mutant.sv
status=0; \
FORMAL_MUTANT=$(FORMAL_DIR)/$(1)/search_ctrl_mutant.sv \
  timeout --kill-after=30 $(FORMAL_TIMEOUT_S) \
  sby -f -j $(THREADS) -d $(FORMAL_DIR)/$(1)/proof $(FORMAL_SBY) \
  > $(FORMAL_DIR)/$(1)/proof.log 2>&1 || status=$$?; \
echo $$status > $(FORMAL_DIR)/$(1)/rc; \
grep -e 'summary:' -e 'DONE' $(FORMAL_DIR)/$(1)/proof.log || true
endef

.PHONY: prove-mutant-104 prove-mutant-104-bad

prove-mutant-104:
	$(call prove_mutant,mutant_104,$(MUTANT_104))
	if [ "$$(cat $(FORMAL_DIR)/mutant_104/rc)" -ne 0 ] \
	   || ! grep -q 'successful proof by k-induction' $(FORMAL_DIR)/mutant_104/proof.log; then \
	  echo "prove-mutant-104: FAIL (exit code $$(cat $(FORMAL_DIR)/mutant_104/rc), 124 is the time limit)"; \
	  exit 1; \
	fi
	@echo "prove-mutant-104: PASS, mutant 104 equals search_ctrl at every output"

# The bad mutant inverts the flag at the end of phase 1 only, so phase 2
# reads the complement. Its proof must end on a failed assertion, not on an
# error or the time limit.
prove-mutant-104-bad:
	$(call prove_mutant,mutant_104_bad,$(MUTANT_104_BAD))
	status=$$(cat $(FORMAL_DIR)/mutant_104_bad/rc); \
	if { [ $$status -eq 2 ] || [ $$status -eq 4 ]; } \
	   && grep -q 'failed assertion .* at search_ctrl_miter.sv' $(FORMAL_DIR)/mutant_104_bad/proof.log; then \
	  echo "prove-mutant-104-bad: PASS, the bad mutant failed its proof as expected"; \
	else \
	  echo "prove-mutant-104-bad: FAIL, the bad mutant was not refuted (exit code $$status)"; \
	  exit 1; \
	fi
