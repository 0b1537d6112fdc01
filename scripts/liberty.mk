# ============================================================================
# liberty.mk : hand-off Liberty models against the flat block
# ============================================================================
# Included by the top Makefile after flow/flow.mk and eco/eco.mk. No rule
# here has a layout file or a model as a prerequisite, so none starts a
# layout stage or writes a view. The scripts fail on a missing file instead.

PYTHON               ?= python3
LIBERTY_COMPARE      := $(PYTHON) scripts/compare_liberty.py
LIBERTY_SCRIPTS      := scripts/check_liberty.tcl scripts/compare_liberty.py
LIBERTY_CORNERS      := $(join $(addsuffix =,$(CLOCK_CORNERS)),$(HANDOFF_CORNERS))

LIBERTY_LAYOUT       ?= $(FLOW_DIR)
LIBERTY_HANDOFF      ?= $(LIBERTY_LAYOUT)/handoff
LIBERTY_SDC          ?= constraints/func.sdc
LIBERTY_OUT          ?= build/liberty/base

ECO_LIBERTY_LAYOUT   ?= $(ECO_DIR)
ECO_LIBERTY_HANDOFF  ?= $(ECO_LIBERTY_LAYOUT)/handoff
ECO_LIBERTY_SDC      ?= constraints/func_eco.sdc
ECO_LIBERTY_OUT      ?= build/liberty/eco

LIBERTY_TIMEOUT_S    ?= 600

# The views' tables interpolate over wide steps, and the sample inputs
# come out up to 11 ps optimistic at any step (Hanko-ACQ integration
# notes, section 9.1).
LIBERTY_TOLERANCE_PS ?= 15

# ============================================================================
# Port timing of one corner
# ============================================================================
# $(1) layout, $(2) SDC, $(3) model, $(4) output folder, $(5) corner. The
# drive run keeps the input transitions, the flat run times the layout and
# the model run the model in a wrapper, each in a session of its own.
define time_liberty_corner
	  $(LIBERTY_COMPARE) wrapper --model $(3) --out $(4)/$(5)/wrapper.v > $(4)/$(5)/wrapper.log 2>&1 \
	    || { cat $(4)/$(5)/wrapper.log; exit 1; }; \
	  for view in drive flat model; do \
	    log=$(4)/$(5)/$$view.log; \
	    LIBERTY_VIEW=$$view LIBERTY_CORNER=$(5) LIBERTY_LAYOUT=$(1) LIBERTY_SDC=$(2) LIBERTY_WORK=$(4)/$(5) \
	      LIBERTY_MODEL=$(3) LIBERTY_WRAPPER=$(4)/$(5)/wrapper.v LIBERTY_REPORT=$(4)/$(5)/$$view.rpt \
	      timeout $(LIBERTY_TIMEOUT_S) $(PNR) $(PNR_FLAGS) scripts/check_liberty.tcl > $$log 2>&1 \
	      || { tail -n 20 $$log; echo "check_liberty: $$view run at $(5) failed, see $$log"; exit 1; }; \
	  done
endef

# $(1) layout, $(2) hand-off folder, $(3) SDC, $(4) output folder, $(5) revision
define check_liberty_models
	@test -n "$(PNR)" || { echo "liberty.mk: PNR is not set by tools/tools.mk"; exit 1; }
	@rm -rf $(4)
	@for entry in $(LIBERTY_CORNERS); do corner=$${entry%%=*}; condition=$${entry#*=}; \
	  mkdir -p $(4)/$$corner; \
	  $(call time_liberty_corner,$(1),$(3),$(2)/acq_$$condition.lib,$(4),$$corner); \
	done
	@$(LIBERTY_COMPARE) compare --tolerance-ps $(LIBERTY_TOLERANCE_PS) \
	  $(foreach corner,$(CLOCK_CORNERS),--pair $(5) $(4)/$(corner)/flat.rpt $(4)/$(corner)/model.rpt) \
	  | tee $(4)/compare.log
endef

.PHONY: liberty-check eco-liberty-check liberty-check-bad
liberty-check: $(LIBERTY_SCRIPTS)
	$(call check_liberty_models,$(LIBERTY_LAYOUT),$(LIBERTY_HANDOFF),$(LIBERTY_SDC),$(LIBERTY_OUT),base)

eco-liberty-check: $(LIBERTY_SCRIPTS)
	$(call check_liberty_models,$(ECO_LIBERTY_LAYOUT),$(ECO_LIBERTY_HANDOFF),$(ECO_LIBERTY_SDC),$(ECO_LIBERTY_OUT),eco)

# ============================================================================
# Bad case
# ============================================================================
# A copy of the base revision's slow model, made here, whose setup arc of
# one input is 50 ps later. The copy must fail on that port and arc, and on
# nothing that the model it came from passes.
LIBERTY_BAD_PORT     ?= s_axi_wvalid
LIBERTY_BAD_OUT      ?= build/liberty/bad
LIBERTY_BAD_CORNER   := $(firstword $(CLOCK_CORNERS))
LIBERTY_BAD_DIR      := $(LIBERTY_BAD_OUT)/$(LIBERTY_BAD_CORNER)
LIBERTY_BAD_SOURCE   := $(LIBERTY_HANDOFF)/acq_$(firstword $(HANDOFF_CORNERS)).lib
LIBERTY_BAD_MODEL    := $(LIBERTY_BAD_OUT)/acq_$(firstword $(HANDOFF_CORNERS))_bad.lib
LIBERTY_BAD_FAULT    := ^fault: base $(LIBERTY_BAD_CORNER): $(subst [,\[,$(subst ],\],$(LIBERTY_BAD_PORT))) setup differs by -

liberty-check-bad: $(LIBERTY_SCRIPTS)
	@test -n "$(PNR)" || { echo "liberty.mk: PNR is not set by tools/tools.mk"; exit 1; }
	@rm -rf $(LIBERTY_BAD_OUT)
	@mkdir -p $(LIBERTY_BAD_DIR)

	@$(LIBERTY_COMPARE) alter --model $(LIBERTY_BAD_SOURCE) --port $(LIBERTY_BAD_PORT) \
	  --arc setup --shift-ns 0.050 --out $(LIBERTY_BAD_MODEL)
	@$(call time_liberty_corner,$(LIBERTY_LAYOUT),$(LIBERTY_SDC),$(LIBERTY_BAD_MODEL),$(LIBERTY_BAD_OUT),$(LIBERTY_BAD_CORNER))

	@LIBERTY_VIEW=model LIBERTY_CORNER=$(LIBERTY_BAD_CORNER) LIBERTY_LAYOUT=$(LIBERTY_LAYOUT) LIBERTY_SDC=$(LIBERTY_SDC) \
	  LIBERTY_WORK=$(LIBERTY_BAD_DIR) LIBERTY_MODEL=$(LIBERTY_BAD_SOURCE) \
	  LIBERTY_WRAPPER=$(LIBERTY_BAD_DIR)/wrapper.v LIBERTY_REPORT=$(LIBERTY_BAD_DIR)/source.rpt \
	  timeout $(LIBERTY_TIMEOUT_S) $(PNR) $(PNR_FLAGS) scripts/check_liberty.tcl > $(LIBERTY_BAD_DIR)/source.log 2>&1 \
	  || { tail -n 20 $(LIBERTY_BAD_DIR)/source.log; echo "check_liberty: model run of $(LIBERTY_BAD_SOURCE) failed"; exit 1; }

	@$(LIBERTY_COMPARE) compare --tolerance-ps $(LIBERTY_TOLERANCE_PS) --pair base \
	  $(LIBERTY_BAD_DIR)/flat.rpt $(LIBERTY_BAD_DIR)/source.rpt > $(LIBERTY_BAD_OUT)/source.log 2>&1 || true
	@grep -q "^compare_liberty: \(PASS\|FAIL\)" $(LIBERTY_BAD_OUT)/source.log \
	  || { cat $(LIBERTY_BAD_OUT)/source.log; echo "compare_liberty could not compare $(LIBERTY_BAD_SOURCE)"; exit 1; }

	@if $(LIBERTY_COMPARE) compare --tolerance-ps $(LIBERTY_TOLERANCE_PS) --pair base \
	    $(LIBERTY_BAD_DIR)/flat.rpt $(LIBERTY_BAD_DIR)/model.rpt > $(LIBERTY_BAD_OUT)/compare.log 2>&1; then \
	  cat $(LIBERTY_BAD_OUT)/compare.log; echo "compare_liberty passed a setup arc 50 ps late"; exit 1; fi

	@grep "^fault:" $(LIBERTY_BAD_OUT)/source.log | sort > $(LIBERTY_BAD_OUT)/source_faults.txt || true
	@grep "^fault:" $(LIBERTY_BAD_OUT)/compare.log | sort > $(LIBERTY_BAD_OUT)/bad_faults.txt || true
	@comm -13 $(LIBERTY_BAD_OUT)/source_faults.txt $(LIBERTY_BAD_OUT)/bad_faults.txt > $(LIBERTY_BAD_OUT)/new_faults.txt
	@grep -E "$(LIBERTY_BAD_FAULT)" $(LIBERTY_BAD_OUT)/new_faults.txt \
	  || { cat $(LIBERTY_BAD_OUT)/compare.log; echo "compare_liberty failed without naming $(LIBERTY_BAD_PORT) setup"; exit 1; }
	@if grep -v -E "$(LIBERTY_BAD_FAULT)" $(LIBERTY_BAD_OUT)/new_faults.txt; then \
	  echo "compare_liberty failed on more than the altered arc"; exit 1; fi
	@echo "compare_liberty: setup arc 50 ps late failed as expected"
