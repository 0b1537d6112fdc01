# ============================================================================
# abstract.mk : block abstract and its check against the layout
# ============================================================================
# Included by the top Makefile after flow/flow.mk and eco/eco.mk. No rule
# here depends on a layout file, so none of them can start a layout stage.
# A missing LEF or DEF fails the check instead.

ABSTRACT_CHECK          := $(PYTHON) scripts/check_abstract.py
ABSTRACT_BAD            := tests/cases/abstract
ABSTRACT_LOG_DIR        ?= build/abstract

ABSTRACT_LAYOUT_DIR     ?= $(FLOW_DIR)
ABSTRACT_LEF            ?= $(ABSTRACT_LAYOUT_DIR)/handoff/acq.lef
ECO_ABSTRACT_LAYOUT_DIR ?= $(ECO_DIR)
ECO_ABSTRACT_LEF        ?= $(ECO_ABSTRACT_LAYOUT_DIR)/handoff/acq.lef

.PHONY: abstract-lef abstract-check eco-abstract-check abstract-check-bad

# ============================================================================
# Abstract
# ============================================================================
# Writes the abstract of the layout as it stands. The hand-off rules of
# flow/flow.mk and eco/eco.mk run the same script on their own databases.
abstract-lef: scripts/write_abstract.tcl
	@mkdir -p $(ABSTRACT_LOG_DIR)
	@ABSTRACT_LAYOUT_DIR=$(ABSTRACT_LAYOUT_DIR) ABSTRACT_LEF=$(ABSTRACT_LEF) \
	  $(PNR) $(PNR_FLAGS) scripts/write_abstract.tcl > $(ABSTRACT_LOG_DIR)/write_abstract.log 2>&1 \
	  || { tail -n 20 $(ABSTRACT_LOG_DIR)/write_abstract.log; exit 1; }
	@tail -n 1 $(ABSTRACT_LOG_DIR)/write_abstract.log

# ============================================================================
# Check against the routed DEF
# ============================================================================
abstract-check: scripts/check_abstract.py
	@mkdir -p $(ABSTRACT_LOG_DIR)
	$(ABSTRACT_CHECK) --lef $(ABSTRACT_LEF) --def $(ABSTRACT_LAYOUT_DIR)/6_final.def \
	  | tee $(ABSTRACT_LOG_DIR)/abstract_check_base.log

eco-abstract-check: scripts/check_abstract.py
	@mkdir -p $(ABSTRACT_LOG_DIR)
	$(ABSTRACT_CHECK) --lef $(ECO_ABSTRACT_LEF) --def $(ECO_ABSTRACT_LAYOUT_DIR)/6_final.def \
	  | tee $(ABSTRACT_LOG_DIR)/abstract_check_eco.log

# The bad abstract must fail on each planted fault and on nothing else,
# and an abstract with a shape that the check cannot read must stop it.
abstract-check-bad: scripts/check_abstract.py
	@mkdir -p $(ABSTRACT_LOG_DIR)
	@if $(ABSTRACT_CHECK) --lef $(ABSTRACT_BAD)/bad.lef --def $(ABSTRACT_BAD)/bad.def \
	    > $(ABSTRACT_LOG_DIR)/abstract_check_bad.log 2>&1; then \
	  echo "check_abstract passed a bad abstract"; exit 1; fi
	@grep -v '^#' $(ABSTRACT_BAD)/expected_faults.txt | while read -r fault; do \
	  grep -qF "FAULT $$fault" $(ABSTRACT_LOG_DIR)/abstract_check_bad.log \
	    || { echo "check_abstract missed: $$fault"; exit 1; }; done
	@expected=$$(grep -vc '^#' $(ABSTRACT_BAD)/expected_faults.txt); \
	  grep -qx "check_abstract: FAIL, $$expected faults" $(ABSTRACT_LOG_DIR)/abstract_check_bad.log \
	    || { grep "^FAULT" $(ABSTRACT_LOG_DIR)/abstract_check_bad.log; \
	         echo "check_abstract: $$expected faults planted, others reported"; exit 1; }
	@if $(ABSTRACT_CHECK) --lef $(ABSTRACT_BAD)/unparsed.lef --def $(ABSTRACT_BAD)/bad.def \
	    > $(ABSTRACT_LOG_DIR)/abstract_check_unparsed.log 2>&1; then \
	  echo "check_abstract passed an abstract that it cannot read"; exit 1; fi
	@grep -qF "cannot parse 'POLYGON" $(ABSTRACT_LOG_DIR)/abstract_check_unparsed.log \
	  || { cat $(ABSTRACT_LOG_DIR)/abstract_check_unparsed.log; echo "check_abstract failed without naming the POLYGON"; exit 1; }
	@echo "check_abstract: bad cases failed as expected"
