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
FLOW_SETTINGS ?= flow/settings.tcl
OPENROAD      ?= openroad
PYTHON        ?= python3

export FLOW_NETLIST FLOW_SDC FLOW_HOOKS FLOW_SETTINGS OPENROAD

FLOW_COMMON   := flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_HOOKS)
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

$(FLOW_DIR)/3_place_global.odb: $(FLOW_DIR)/2_scan_replace.odb flow/place_global.tcl flow/regions.tcl \
    flow/region_boxes.tcl $(FLOW_COMMON)
	$(call run_stage,place_global)

$(FLOW_DIR)/3_spares.odb: $(FLOW_DIR)/3_place_global.odb flow/spares.tcl flow/region_boxes.tcl $(FLOW_COMMON)
	$(call run_stage,spares)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_spares.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,scan_stitch)

# The scan stage writes the chain report beside its database.
$(FLOW_DIR)/reports/scan_chains.rpt: $(FLOW_DIR)/4_scan.odb
	@test -s $@ || { echo "layout: $@ not written by the scan stage"; exit 1; }

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_scan.odb flow/place_detail.tcl $(FLOW_COMMON)
	$(call run_stage,place_detail)

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/5_place.odb scripts/draw_layout.tcl
	@echo "layout: picture"
	@LAYOUT_DEF=$(FLOW_DIR)/5_place.def LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/draw_layout.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/picture.log; exit 1; }
	@test -s $@ || { echo "layout: no picture written"; exit 1; }

# The routed layout, as committed for a grade's layout of record
$(FLOW_DIR)/layout_routed.png: $(FLOW_DIR)/6_final.odb scripts/draw_layout.tcl
	@echo "layout: routed picture"
	@LAYOUT_DEF=$(FLOW_DIR)/6_final.def LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/draw_layout.tcl > $(FLOW_LOGS)/picture_routed.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/picture_routed.log; exit 1; }
	@test -s $@ || { echo "layout: no picture written"; exit 1; }

.PHONY: floorplan place_global spares scan place picture routed-picture
routed-picture: $(FLOW_DIR)/layout_routed.png
floorplan:    $(FLOW_DIR)/2_scan_replace.odb
place_global: $(FLOW_DIR)/3_place_global.odb
spares:       $(FLOW_DIR)/3_spares.odb
scan:         $(FLOW_DIR)/4_scan.odb
place:        $(FLOW_DIR)/5_place.odb
picture:      $(FLOW_DIR)/layout.png

# ============================================================================
# Floorplan and scan check
# ============================================================================
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS)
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
	@if $(PYTHON) scripts/check_floorplan.py --settings $(FLOORPLAN_BAD)/bound_settings.tcl \
	    --def $(FLOORPLAN_BAD)/bad.def --netlist-def $(FLOORPLAN_BAD)/bad.def \
	    --chains $(FLOORPLAN_BAD)/bad_chains.rpt > $(FLOW_LOGS)/check_floorplan_bound_bad.log 2>&1; then \
	  echo "check_floorplan passed a utilization over its bound"; exit 1; fi
	@grep -qF "utilization: 0.0016, above the bound 0.001" $(FLOW_LOGS)/check_floorplan_bound_bad.log \
	  || { echo "check_floorplan missed the utilization bound"; exit 1; }
	@echo "check_floorplan: utilization over the grade's bound failed as expected"

# ============================================================================
# CI: synthesis through scan stitching
# ============================================================================
.PHONY: ci-flow
ci-flow: check-floorplan-bad
	$(MAKE) scan
	$(MAKE) check-floorplan

# ============================================================================
# Clock tree, routing and final database
# ============================================================================
FLOW_VIEWS    := $(VIEW_DIR)/.done
FLOW_CORNERS  := flow/corners.tcl

$(FLOW_DIR)/6_1_cts.odb: $(FLOW_DIR)/5_place.odb flow/cts.tcl flow/clock_tree.tcl \
    $(FLOW_CORNERS) $(FLOW_COMMON) $(FLOW_VIEWS)
	$(call run_stage,cts)

$(FLOW_DIR)/6_2_route_global.odb: $(FLOW_DIR)/6_1_cts.odb flow/route_global.tcl $(FLOW_CORNERS) $(FLOW_COMMON)
	$(call run_stage,route_global)

$(FLOW_DIR)/6_3_route_detail.odb: $(FLOW_DIR)/6_2_route_global.odb flow/route_detail.tcl $(FLOW_CORNERS) $(FLOW_COMMON)
	$(call run_stage,route_detail)

# The SPEF files are written after the database, so their absence fails the
# stage too.
$(FLOW_DIR)/6_4_route_repair.odb: $(FLOW_DIR)/6_3_route_detail.odb flow/route_repair.tcl $(FLOW_CORNERS) $(FLOW_COMMON)
	$(call run_stage,route_repair)

# The antenna check of sign-off runs in the open timer's session.
$(FLOW_DIR)/6_5_route_antenna.odb: $(FLOW_DIR)/6_4_route_repair.odb flow/route_antenna.tcl \
    flow/antenna.tcl scripts/antenna_check.tcl $(FLOW_CORNERS) $(FLOW_COMMON)
	$(call run_stage,route_antenna)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_5_route_antenna.odb flow/finish.tcl $(FLOW_CORNERS) $(FLOW_COMMON)
	$(call run_stage,finish)
	@for corner in slow typical fast; do test -s $(FLOW_DIR)/6_final_$$corner.spef \
	  || { echo "layout: $(FLOW_DIR)/6_final_$$corner.spef not written"; rm -f $@; exit 1; }; done

# ============================================================================
# GDS
# ============================================================================
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PLATFORM_DIR   := $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR       := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS         := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb scripts/merge_gds.py
	@test -n "$(KLAYOUT_PYTHON)" || { echo "flow.mk: PYTHON_EXE is not set"; exit 1; }
	@echo "layout: gds"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FLOW_DIR)/6_final.def --top acq \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach macro,$(MACROS),--lef $(VIEW_DIR)/$(macro).lef) \
	  --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	  $(foreach macro,$(MACROS),--gds $(SRAM_DIR)/gds/$(macro).gds) \
	  --out $@ > $(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(FLOW_LOGS)/gds.log

# ============================================================================
# Clock report
# ============================================================================
CLOCK_CORNERS    := slow typical fast
CLOCK_LAYOUT_DIR ?= $(FLOW_DIR)
CLOCK_REPORT_DIR ?= $(FLOW_DIR)/reports
CLOCK_LOG_DIR    ?= $(FLOW_LOGS)
CLOCK_REPORTS    := $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORT_DIR)/clock_report_$(corner).rpt)
CLOCK_REPORT_RUN  = $(OPENROAD) -no_splash -threads 2 -exit scripts/clock_report.tcl

# Writes the report of corner $* from the layout in folder $(1), one
# session for each corner, because a session with several corners loaded
# mixes their latencies. A broken limit still leaves the report, with its
# faults and a FAIL line, and only an error leaves none.
define run_clock_report
	@mkdir -p $(2)
	@echo "clock report: $* corner of $(1)"
	@rm -f $@
	@status=0; CLOCK_CORNER=$* CLOCK_DEF=$(1)/6_final.def CLOCK_SPEF=$(1)/6_final_$*.spef CLOCK_REPORT=$@ \
	  $(CLOCK_REPORT_RUN) > $(2)/clock_report_$*.log 2>&1 || status=$$?; \
	  if [ $$status -gt 1 ] || [ ! -s $@ ]; then tail -n 20 $(2)/clock_report_$*.log; rm -f $@; exit 1; fi
	@tail -n 1 $@
endef

# Fails on every report in $(1) that breaks a limit, with its faults
define check_clock_reports
	@failed=""; for report in $(1); do grep -q "^clock_report: PASS" $$report || failed="$$failed $$report"; done; \
	  if [ -n "$$failed" ]; then grep -h "^fault:" $$failed || true; echo "clock_report: limits broken in$$failed"; exit 1; fi
endef

$(CLOCK_REPORT_DIR)/clock_report_%.rpt: $(CLOCK_LAYOUT_DIR)/6_final.odb scripts/clock_report.tcl
	$(call run_clock_report,$(CLOCK_LAYOUT_DIR),$(CLOCK_LOG_DIR))

# The check must fail on a tree that breaks a limit: here a skew limit of
# 1 ps at the slow corner, far below any measured skew, and it must name
# that fault and the corner.
clock-report-bad: $(CLOCK_LAYOUT_DIR)/6_final.odb scripts/clock_report.tcl
	@mkdir -p $(CLOCK_LOG_DIR)
	@if CLOCK_CORNER=slow CLOCK_DEF=$(CLOCK_LAYOUT_DIR)/6_final.def CLOCK_SPEF=$(CLOCK_LAYOUT_DIR)/6_final_slow.spef \
	    CLOCK_MAX_SKEW_NS=0.001 CLOCK_REPORT=$(CLOCK_REPORT_DIR)/clock_report_bad.rpt \
	    $(CLOCK_REPORT_RUN) > $(CLOCK_LOG_DIR)/clock_report_bad.log 2>&1; then \
	  echo "clock_report passed a skew limit of 1 ps"; exit 1; fi
	@grep -q "^fault: skew .* at slow$$" $(CLOCK_LOG_DIR)/clock_report_bad.log \
	  || { echo "clock_report failed without naming the skew at slow"; tail -n 5 $(CLOCK_LOG_DIR)/clock_report_bad.log; exit 1; }
	@echo "clock_report: bad limit failed as expected"

# ============================================================================
# Hand-off views
# ============================================================================
HANDOFF_DIR     := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_FILES   := $(HANDOFF_DIR)/acq.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/acq_$(corner).lib)

$(HANDOFF_DIR)/acq.lef: $(FLOW_DIR)/6_final.odb scripts/write_abstract.tcl
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	@echo "views: lef"
	@ABSTRACT_LAYOUT_DIR=$(FLOW_DIR) ABSTRACT_LEF=$@ $(PNR) $(PNR_FLAGS) scripts/write_abstract.tcl \
	  > $(FLOW_LOGS)/views_lef.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/views_lef.log; exit 1; }

# One session for each corner
$(HANDOFF_DIR)/acq_ss_100C_1v60.lib: CORNER_ROLE := slow
$(HANDOFF_DIR)/acq_tt_025C_1v80.lib: CORNER_ROLE := typical
$(HANDOFF_DIR)/acq_ff_n40C_1v95.lib: CORNER_ROLE := fast
$(HANDOFF_DIR)/acq_%.lib: $(FLOW_DIR)/6_final.odb scripts/write_views.tcl $(FLOW_SDC_ALL)
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	@echo "views: lib $*"
	@VIEW_KIND=lib VIEW_CORNER=$(CORNER_ROLE) $(PNR) $(PNR_FLAGS) scripts/write_views.tcl \
	  > $(FLOW_LOGS)/views_$*.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/views_$*.log; exit 1; }

.PHONY: handoff
handoff: $(HANDOFF_FILES) $(FLOW_DIR)/6_final.gds
	cp $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/acq.v
	cp $(FLOW_DIR)/6_final.def $(HANDOFF_DIR)/acq.def
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/acq.gds
	for corner in slow typical fast; do cp $(FLOW_DIR)/6_final_$$corner.spef $(HANDOFF_DIR)/acq_$$corner.spef; done
	cp flow/pin_order_base.txt $(HANDOFF_DIR)/
	$(MAKE) handoff-sdc

.PHONY: cts route_global route route_repair route_antenna finish gds clock-report clock-report-bad
cts:          $(FLOW_DIR)/6_1_cts.odb
route_global: $(FLOW_DIR)/6_2_route_global.odb
route:        $(FLOW_DIR)/6_3_route_detail.odb
route_repair: $(FLOW_DIR)/6_4_route_repair.odb
route_antenna: $(FLOW_DIR)/6_5_route_antenna.odb
finish:       $(FLOW_DIR)/6_final.odb
gds:          $(FLOW_DIR)/6_final.gds
clock-report: $(CLOCK_REPORTS)
	$(call check_clock_reports,$(CLOCK_REPORTS))
