# ============================================================================
# misses_all_checks.mk : own checks of the all-layer lock miss levels
# ============================================================================
# Included by the top Makefile after eco/misses_all.mk. Each check calls a
# release 1.1 rule with the new level's folders. No rule here depends on a
# layout file, so nothing here starts a layout stage, and a missing file
# fails the check instead. The level settings of the metal-only checks
# (start, constraints, pin order, rule and variable prefixes) serve here too.

ALL_LEVELS           := base eco
ALL_SPARE_SETTINGS   := eco/misses_all/settings.tcl
ALL_SPARE_FILES      := spares_all.csv spares_all_by_region.rst

all_per_level = $(addprefix $(1)-,$(ALL_LEVELS))

ALL_SCAN             := $(call all_per_level,misses-all-scan)
ALL_CLOCK            := $(call all_per_level,misses-all-clock)
ALL_SPARES           := $(call all_per_level,misses-all-spares)
ALL_GDS              := $(call all_per_level,misses-all-gds)
ALL_HANDOFF          := $(call all_per_level,misses-all-handoff)
ALL_VIEW_CHECKS      := $(call all_per_level,misses-all-view-checks)
ALL_CHECKS           := $(call all_per_level,misses-all-checks)

.PHONY: misses-all-checks misses-all-checks-bad misses-all-spare-list-update $(ALL_CHECKS) $(ALL_SCAN) \
        $(ALL_CLOCK) $(ALL_SPARES) $(ALL_GDS) $(ALL_HANDOFF) $(ALL_VIEW_CHECKS)

# ============================================================================
# Scan flush and unknown outputs
# ============================================================================
# The chains are the level's own: the change put its new flops into them.
$(ALL_SCAN): misses-all-scan-%: $(MISSES_STAMP)
	$(MAKE) scan-shift-routed SCAN_ROUTED=$(MISSES_ALL_DIR)/$*/6_final.v \
	  SCAN_CHAINS=$(MISSES_ALL_DIR)/$*/reports/scan_chains.rpt CHECKS_DIR=$(MISSES_ALL_DIR)/$*/checks
	@awk '/^chain / { printf "misses_all $*: chain %s %s %d flops\n", $$2, $$3, $$4 }' \
	  $(MISSES_ALL_DIR)/$*/checks/scan_routed/scan_chains.rpt
	$(MAKE) xcheck XCHECK_NETLIST=$(MISSES_ALL_DIR)/$*/6_final.v XCHECK_PREREQ= \
	  XCHECK_DESIGN=$(MISSES_DESIGN) CHECKS_DIR=$(MISSES_ALL_DIR)/$*/checks

# ============================================================================
# Clock tree against release 1.1
# ============================================================================
$(ALL_CLOCK): misses-all-clock-%:
	rm -f $(MISSES_ALL_DIR)/$*/checks/clock/clock_report_*.rpt $(MISSES_ALL_DIR)/$*/checks/clock_start/clock_report_*.rpt
	$(MAKE) eco-clock -o $(MISSES_START_$*)/6_final.odb -o $(MISSES_ALL_DIR)/$*/6_final.odb \
	  CLOCK_LAYOUT_DIR=$(MISSES_START_$*) \
	  CLOCK_REPORT_DIR=$(MISSES_ALL_DIR)/$*/checks/clock_start \
	  CLOCK_LOG_DIR=$(MISSES_ALL_DIR)/$*/checks/clock_start \
	  ECO_CLOCK_LAYOUT_DIR=$(MISSES_ALL_DIR)/$* \
	  ECO_CLOCK_REPORT_DIR=$(MISSES_ALL_DIR)/$*/checks/clock \
	  ECO_CLOCK_LOG_DIR=$(MISSES_ALL_DIR)/$*/checks/clock

# ============================================================================
# Spares
# ============================================================================
# Every spare, the added ones too, must be free and tied, with its flops on
# a clock leaf and in a chain. The list of the base level is committed.
spare_all_write = $(SPARE_LIST) --added $(ALL_SPARE_SETTINGS) --def $(MISSES_ALL_DIR)/$(1)/6_final.def \
  --chains $(MISSES_ALL_DIR)/$(1)/reports/scan_chains.rpt --run "$(SPARE_ALL_RUN)" \
  --list $(2)/spares_all.csv --table $(2)/spares_all_by_region.rst
SPARE_ALL_RUN        := the all-layer level on the base

$(ALL_SPARES): misses-all-spares-%: scripts/spare_list.py
	@mkdir -p $(MISSES_ALL_DIR)/$*/checks/spares
	$(call spare_all_write,$*,$(MISSES_ALL_DIR)/$*/checks/spares)
	@for file in $(ALL_SPARE_FILES); do \
	  $(call spare_compare,$(PIN_TABLE_DIR)/$$file,$(MISSES_ALL_DIR)/$*/checks/spares/$$file,$(MISSES_ALL_DIR)/$*/checks/spares/$$file.diff); \
	done
	@echo "misses_all $*: spares equal the committed list"

misses-all-spare-list-update: scripts/spare_list.py
	$(call spare_all_write,base,$(PIN_TABLE_DIR))

# ============================================================================
# GDS against release 1.1
# ============================================================================
# Cells may be added, removed and resized, and every base-layer change must
# lie inside them. A level must change some layer.
$(ALL_GDS): misses-all-gds-%:
	mkdir -p $(MISSES_ALL_DIR)/$*/checks
	$(MAKE) gds-compare GDS_CELLS_MAY_CHANGE=1 GDS_NEW=$(MISSES_ALL_DIR)/$*/6_final.gds \
	  GDS_START=$(MISSES_START_$*)/6_final.gds GDS_COMPARE_OUT=$(MISSES_ALL_DIR)/$*/checks/gds_compare.rpt
	$(call misses_gds_changed,$(MISSES_ALL_DIR)/$*/checks/gds_compare.rpt)

# ============================================================================
# Hand-off views
# ============================================================================
$(ALL_HANDOFF): misses-all-handoff-%:
	@test -n "$(PNR)" || { echo "misses_all_checks.mk: PNR is not set by tools/tools.mk"; exit 1; }
	rm -rf $(MISSES_ALL_DIR)/$*/handoff
	mkdir -p $(MISSES_ALL_DIR)/$*/handoff $(MISSES_ALL_DIR)/$*/checks/views

	$(MAKE) abstract-lef ABSTRACT_LAYOUT_DIR=$(MISSES_ALL_DIR)/$* \
	  ABSTRACT_LEF=$(MISSES_ALL_DIR)/$*/handoff/acq.lef ABSTRACT_LOG_DIR=$(MISSES_ALL_DIR)/$*/checks/views

	@for entry in $(LIBERTY_CORNERS); do corner=$${entry%%=*}; condition=$${entry#*=}; \
	  log=$(MISSES_ALL_DIR)/$*/checks/views/views_$$condition.log; \
	  echo "misses_all $* views: lib $$condition"; \
	  VIEW_BUILD_DIR=$(MISSES_ALL_DIR)/$* VIEW_SDC=$(MISSES_SDC_$*) VIEW_KIND=lib VIEW_CORNER=$$corner \
	    $(PNR) $(PNR_FLAGS) scripts/write_views.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  test -s $(MISSES_ALL_DIR)/$*/handoff/acq_$$condition.lib \
	    || { echo "misses_all $* views: acq_$$condition.lib not written, see $$log"; exit 1; }; \
	done

	cp $(MISSES_ALL_DIR)/$*/6_final.v $(MISSES_ALL_DIR)/$*/handoff/acq.v
	cp $(MISSES_ALL_DIR)/$*/6_final.def $(MISSES_ALL_DIR)/$*/handoff/acq.def
	cp $(MISSES_ALL_DIR)/$*/6_final.gds $(MISSES_ALL_DIR)/$*/handoff/acq.gds
	for corner in $(CLOCK_CORNERS); do \
	  cp $(MISSES_ALL_DIR)/$*/6_final_$$corner.spef $(MISSES_ALL_DIR)/$*/handoff/acq_$$corner.spef; done
	cp $(MISSES_PINS_$*) $(MISSES_ALL_DIR)/$*/handoff/

	$(MAKE) $(MISSES_RULE_$*)handoff-sdc $(MISSES_VAR_$*)HANDOFF_SDC_LAYOUT=$(MISSES_ALL_DIR)/$* \
	  $(MISSES_VAR_$*)HANDOFF_SDC_LOGS=$(MISSES_ALL_DIR)/$*/checks/handoff_sdc

$(ALL_VIEW_CHECKS): misses-all-view-checks-%: misses-all-handoff-%
	$(MAKE) $(MISSES_RULE_$*)abstract-check $(MISSES_VAR_$*)ABSTRACT_LAYOUT_DIR=$(MISSES_ALL_DIR)/$* \
	  ABSTRACT_LOG_DIR=$(MISSES_ALL_DIR)/$*/checks/abstract
	$(MAKE) $(MISSES_RULE_$*)handoff-timing $(MISSES_VAR_$*)HANDOFF_SDC_LAYOUT=$(MISSES_ALL_DIR)/$* \
	  $(MISSES_VAR_$*)HANDOFF_SDC_LOGS=$(MISSES_ALL_DIR)/$*/checks/handoff_sdc
	$(MAKE) $(MISSES_RULE_$*)liberty-check $(MISSES_VAR_$*)LIBERTY_LAYOUT=$(MISSES_ALL_DIR)/$* \
	  $(MISSES_VAR_$*)LIBERTY_SDC=$(MISSES_SDC_$*) $(MISSES_VAR_$*)LIBERTY_OUT=$(MISSES_ALL_DIR)/$*/checks/liberty

# ============================================================================
# Bad inputs
# ============================================================================
# The base level's spare list with one added island's buf_8 taken out must
# fail, and so must the base level's chain report with one chain a flop
# short.
ALL_BAD_DIR          := $(MISSES_ALL_DIR)/base/checks/bad

misses-all-checks-bad: scripts/spare_list.py
	@rm -rf $(ALL_BAD_DIR)
	@mkdir -p $(ALL_BAD_DIR)
	@sed '/^ *- spare_regs_0_buf_8_0 /d' $(MISSES_ALL_DIR)/base/6_final.def > $(ALL_BAD_DIR)/bad.def
	@if $(SPARE_LIST) --added $(ALL_SPARE_SETTINGS) --def $(ALL_BAD_DIR)/bad.def \
	    --chains $(MISSES_ALL_DIR)/base/reports/scan_chains.rpt --run bad > $(ALL_BAD_DIR)/spares.log 2>&1; then \
	  echo "misses_all: the spare list passed a level without spare_regs_0_buf_8_0"; exit 1; fi
	@grep -q "^FAULT spare_regs_0: kit differs, missing {'sky130_fd_sc_hd__buf_8': 1}" $(ALL_BAD_DIR)/spares.log \
	  || { tail -n 5 $(ALL_BAD_DIR)/spares.log; echo "misses_all: the spare list failed for another reason"; exit 1; }
	@awk '/^chain 1 / { $$4 = $$4 - 1 } { print }' $(MISSES_ALL_DIR)/base/reports/scan_chains.rpt > $(ALL_BAD_DIR)/scan_chains.rpt
	@if scripts/scan_shift.sh --netlist $(MISSES_ALL_DIR)/base/6_final.v --chains $(ALL_BAD_DIR)/scan_chains.rpt \
	    --out $(ALL_BAD_DIR)/scan > $(ALL_BAD_DIR)/scan.log 2>&1; then \
	  echo "misses_all: the scan flush passed a chain report one flop short"; exit 1; fi
	@tail -n 3 $(ALL_BAD_DIR)/scan.log | sed 's/^/misses_all bad chain report: /'
	@echo "misses_all: a missing spare and a short chain report failed as expected"

# ============================================================================
# Both levels
# ============================================================================
.NOTPARALLEL: misses-all-checks $(ALL_CHECKS)

$(ALL_CHECKS): misses-all-checks-%: misses-all-scan-% misses-all-clock-% misses-all-spares-% misses-all-gds-% \
                                    misses-all-view-checks-%

misses-all-checks: misses-all-checks-bad $(ALL_CHECKS)
