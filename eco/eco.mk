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
# Insertion delay and skew of core_clk must match the base within 20 ps.
CLOCK_COMPARE := $(PYTHON) scripts/compare_clock.py --tolerance-ns 0.020

$(ECO_DIR)/reports/clock_report.rpt: $(ECO_DIR)/6_final.odb $(FLOW_DIR)/reports/clock_report.rpt scripts/clock_report.tcl
	@echo "eco: clock report"
	@rm -f $@
	@CLOCK_DEF=$(ECO_DIR)/6_final.def CLOCK_SPEF=$(ECO_DIR)/6_final_slow.spef CLOCK_REPORT=$@ \
	  $(CLOCK_REPORT_RUN) > $(ECO_LOGS)/clock_report.log 2>&1 \
	  || { tail -n 25 $(ECO_LOGS)/clock_report.log; mv -f $@ $(ECO_DIR)/reports/clock_report_failed.rpt; exit 1; }
	@$(CLOCK_COMPARE) --base $(FLOW_DIR)/reports/clock_report.rpt --eco $@

# The comparison must fail on a report 50 ps later than the base.
CLOCK_COMPARE_BAD := tests/cases/eco/clock_report_late.rpt

.PHONY: eco eco-gds eco-clock clock-compare-bad
eco:       $(ECO_DIR)/6_final.odb
eco-gds:   $(ECO_DIR)/6_final.gds
eco-clock: $(ECO_DIR)/reports/clock_report.rpt

clock-compare-bad: scripts/compare_clock.py
	@mkdir -p $(ECO_LOGS)
	@if $(CLOCK_COMPARE) --base tests/cases/eco/clock_report_base.rpt --eco $(CLOCK_COMPARE_BAD) \
	    > $(ECO_LOGS)/clock_compare_bad.log 2>&1; then echo "compare_clock passed a tree 50 ps late"; exit 1; fi
	@grep -q "^fault: insertion" $(ECO_LOGS)/clock_compare_bad.log \
	  || { echo "compare_clock failed without naming the insertion"; exit 1; }
	@echo "compare_clock: late tree failed as expected"

# ============================================================================
# Hand-off views
# ============================================================================
ECO_HANDOFF   := $(ECO_DIR)/handoff
ECO_VIEW_ENV  := VIEW_BUILD_DIR=$(ECO_DIR) VIEW_SDC=constraints/func_eco.sdc

$(ECO_HANDOFF)/acq.lef: $(ECO_DIR)/6_final.odb scripts/write_views.tcl
	@mkdir -p $(ECO_HANDOFF) $(ECO_LOGS)
	@echo "eco views: lef"
	@$(ECO_VIEW_ENV) VIEW_KIND=lef $(PNR) $(PNR_FLAGS) scripts/write_views.tcl > $(ECO_LOGS)/views_lef.log 2>&1 \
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
	mkdir -p $(ECO_HANDOFF)/sdc
	cp constraints/*.sdc $(ECO_HANDOFF)/sdc/
	cp eco/pin_order.txt $(ECO_HANDOFF)/
