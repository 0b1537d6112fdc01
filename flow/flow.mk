# ============================================================================
# flow.mk : layout stages from the netlist to detailed placement
# ============================================================================
# Included by the top Makefile after tools/tools.mk, which gives PNR and
# PNR_FLAGS (the router's batch command for one Tcl script) and may give
# PNR_HOOKS.

FLOW_DIR      := build/flow
FLOW_LOGS     := $(FLOW_DIR)/logs
FLOW_NETLIST  ?= build/synth/acq.v
FLOW_SDC      ?= constraints/func.sdc
FLOW_HOOKS    ?= $(PNR_HOOKS)
OPENROAD      ?= openroad
PYTHON        ?= python3

export FLOW_NETLIST FLOW_SDC FLOW_HOOKS

FLOW_COMMON   := flow/common.tcl flow/settings.tcl $(FLOW_HOOKS)
FLOW_SDC_ALL  := $(wildcard constraints/*.sdc)

# Runs one stage, keeps its log and shows the end of it on a failure.
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@test -n "$(PNR)" || { echo "flow.mk: PNR is not set by tools/tools.mk"; exit 1; }
	@echo "layout: $(1)"
	@$(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -n 40 $(FLOW_LOGS)/$(1).log; echo "layout: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }
endef

# ============================================================================
# Stages
# ============================================================================
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_NETLIST) flow/floorplan.tcl flow/pdn.tcl \
    flow/pin_order_base.txt $(FLOW_COMMON) $(FLOW_SDC_ALL)
	$(call run_stage,floorplan)

$(FLOW_DIR)/2_scan_replace.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan_replace.tcl $(FLOW_COMMON)
	$(call run_stage,scan_replace)

$(FLOW_DIR)/3_place_global.odb: $(FLOW_DIR)/2_scan_replace.odb flow/place_global.tcl $(FLOW_COMMON)
	$(call run_stage,place_global)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_place_global.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,scan_stitch)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_scan.odb flow/place_detail.tcl $(FLOW_COMMON)
	$(call run_stage,place_detail)

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/5_place.odb scripts/draw_layout.tcl
	@echo "layout: picture"
	@LAYOUT_DEF=$(FLOW_DIR)/5_place.def LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/draw_layout.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/picture.log; exit 1; }
	@test -s $@ || { echo "layout: no picture written"; exit 1; }

.PHONY: floorplan place_global scan place picture
floorplan:    $(FLOW_DIR)/2_scan_replace.odb
place_global: $(FLOW_DIR)/3_place_global.odb
scan:         $(FLOW_DIR)/4_scan.odb
place:        $(FLOW_DIR)/5_place.odb
picture:      $(FLOW_DIR)/layout.png

# ============================================================================
# Floorplan and scan check
# ============================================================================
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl
FLOORPLAN_BAD   := tests/cases/floorplan

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_DIR)/4_scan.odb scripts/check_floorplan.py
	$(CHECK_FLOORPLAN) --def $(FLOW_DIR)/4_scan.def \
	  --netlist-def $(FLOW_DIR)/2_scan_replace.def \
	  --chains $(FLOW_DIR)/reports/scan_chains.rpt

# The bad case must fail, and on each fault that it was made with.
check-floorplan-bad: scripts/check_floorplan.py
	@mkdir -p $(FLOW_LOGS)
	@if $(CHECK_FLOORPLAN) --def $(FLOORPLAN_BAD)/bad.def \
	    --netlist-def $(FLOORPLAN_BAD)/bad.def --chains $(FLOORPLAN_BAD)/bad_chains.rpt \
	    > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -v '^#' $(FLOORPLAN_BAD)/expected_faults.txt | while read -r fault; do \
	  grep -qF "$$fault" $(FLOW_LOGS)/check_floorplan_bad.log \
	    || { echo "check_floorplan missed: $$fault"; exit 1; }; done
	@echo "check_floorplan: bad case failed as expected"

# ============================================================================
# CI: synthesis through scan stitching
# ============================================================================
.PHONY: ci-flow
ci-flow: check-floorplan-bad
	$(MAKE) scan
	$(MAKE) check-floorplan
