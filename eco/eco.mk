# ============================================================================
# eco.mk : ECO revision on the routed base database
# ============================================================================
# Included by the top Makefile after flow/flow.mk.

ECO_DIR       := build/eco
ECO_LOGS      := $(ECO_DIR)/logs
ECO_INPUTS    := eco/eco.tcl eco/settings.tcl eco/pin_order.txt flow/antenna.tcl \
                 scripts/antenna_check.tcl constraints/func_eco.sdc $(FLOW_SDC_ALL) \
                 $(FLOW_CORNERS) $(FLOW_COMMON)

$(ECO_DIR)/6_final.odb: $(FLOW_DIR)/6_final.odb $(ECO_INPUTS)
	@mkdir -p $(ECO_LOGS)
	@echo "eco: database"
	@$(PNR) $(PNR_FLAGS) eco/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || { tail -n 40 $(ECO_LOGS)/eco.log; echo "eco: failed, see $(ECO_LOGS)/eco.log"; rm -f $@; exit 1; }
	@for corner in slow typical fast; do test -s $(ECO_DIR)/6_final_$$corner.spef \
	  || { echo "eco: $(ECO_DIR)/6_final_$$corner.spef not written"; rm -f $@; exit 1; }; done
	@grep "^changed" $(ECO_DIR)/reports/eco_changes.rpt

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb scripts/merge_gds.py
	@echo "eco: gds"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_DIR)/6_final.def --top acq \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach macro,$(MACROS),--lef $(VIEW_DIR)/$(macro).lef) \
	  --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	  $(foreach macro,$(MACROS),--gds $(SRAM_DIR)/gds/$(macro).gds) \
	  --out $@ > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_LOGS)/gds.log

# ============================================================================
# Clock tree against the base
# ============================================================================
# Insertion delay and skew of core_clk must match the base within 20 ps at
# every corner.
ECO_CLOCK_LAYOUT_DIR ?= $(ECO_DIR)
ECO_CLOCK_REPORT_DIR ?= $(ECO_DIR)/reports
ECO_CLOCK_LOG_DIR    ?= $(ECO_LOGS)
ECO_CLOCK_REPORTS    := $(foreach corner,$(CLOCK_CORNERS),$(ECO_CLOCK_REPORT_DIR)/clock_report_$(corner).rpt)
CLOCK_COMPARE        := $(PYTHON) scripts/compare_clock.py --tolerance-ns 0.020

$(ECO_CLOCK_REPORT_DIR)/clock_report_%.rpt: $(ECO_CLOCK_LAYOUT_DIR)/6_final.odb scripts/clock_report.tcl
	$(call run_clock_report,$(ECO_CLOCK_LAYOUT_DIR),$(ECO_CLOCK_LOG_DIR))

# The comparison must fail on a report 50 ps later than the base.
CLOCK_COMPARE_BAD := tests/cases/eco/clock_report_late.rpt

.PHONY: eco eco-gds eco-clock clock-compare-bad
eco:       $(ECO_DIR)/6_final.odb
eco-gds:   $(ECO_DIR)/6_final.gds

eco-clock: $(CLOCK_REPORTS) $(ECO_CLOCK_REPORTS) scripts/compare_clock.py
	@$(CLOCK_COMPARE) $(foreach corner,$(CLOCK_CORNERS),\
	  --base $(CLOCK_REPORT_DIR)/clock_report_$(corner).rpt --eco $(ECO_CLOCK_REPORT_DIR)/clock_report_$(corner).rpt)
	$(call check_clock_reports,$(ECO_CLOCK_REPORTS))

clock-compare-bad: scripts/compare_clock.py
	@mkdir -p $(ECO_CLOCK_LOG_DIR)
	@if $(CLOCK_COMPARE) --base tests/cases/eco/clock_report_base.rpt --eco $(CLOCK_COMPARE_BAD) \
	    > $(ECO_CLOCK_LOG_DIR)/clock_compare_bad.log 2>&1; then echo "compare_clock passed a tree 50 ps late"; exit 1; fi
	@grep -q "^fault: slow insertion delay" $(ECO_CLOCK_LOG_DIR)/clock_compare_bad.log \
	  || { echo "compare_clock failed without naming the corner and the insertion delay"; exit 1; }
	@echo "compare_clock: late tree failed as expected"

# ============================================================================
# Hand-off views
# ============================================================================
ECO_HANDOFF   := $(ECO_DIR)/handoff
ECO_VIEW_ENV  := VIEW_BUILD_DIR=$(ECO_DIR) VIEW_SDC=constraints/func_eco.sdc

$(ECO_HANDOFF)/acq.lef: $(ECO_DIR)/6_final.odb scripts/write_abstract.tcl
	@mkdir -p $(ECO_HANDOFF) $(ECO_LOGS)
	@echo "eco views: lef"
	@ABSTRACT_LAYOUT_DIR=$(ECO_DIR) ABSTRACT_LEF=$@ $(PNR) $(PNR_FLAGS) scripts/write_abstract.tcl \
	  > $(ECO_LOGS)/views_lef.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/views_lef.log; exit 1; }

$(ECO_HANDOFF)/acq_ss_100C_1v60.lib: ECO_CORNER := slow
$(ECO_HANDOFF)/acq_tt_025C_1v80.lib: ECO_CORNER := typical
$(ECO_HANDOFF)/acq_ff_n40C_1v95.lib: ECO_CORNER := fast
$(ECO_HANDOFF)/acq_%.lib: $(ECO_DIR)/6_final.odb scripts/write_views.tcl $(FLOW_SDC_ALL)
	@mkdir -p $(ECO_HANDOFF) $(ECO_LOGS)
	@echo "eco views: lib $*"
	@$(ECO_VIEW_ENV) VIEW_KIND=lib VIEW_CORNER=$(ECO_CORNER) $(PNR) $(PNR_FLAGS) scripts/write_views.tcl \
	  > $(ECO_LOGS)/views_$*.log 2>&1 || { tail -n 20 $(ECO_LOGS)/views_$*.log; exit 1; }

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF)/acq.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/acq_$(corner).lib) $(ECO_DIR)/6_final.gds
	cp $(ECO_DIR)/6_final.v $(ECO_HANDOFF)/acq.v
	cp $(ECO_DIR)/6_final.def $(ECO_HANDOFF)/acq.def
	cp $(ECO_DIR)/6_final.gds $(ECO_HANDOFF)/acq.gds
	for corner in slow typical fast; do cp $(ECO_DIR)/6_final_$$corner.spef $(ECO_HANDOFF)/acq_$$corner.spef; done
	cp flow/pin_order_base.txt eco/pin_order.txt $(ECO_HANDOFF)/
	$(MAKE) eco-handoff-sdc
