# ============================================================================
# misses_checks.mk : own checks and hand-off views of the lock miss levels
# ============================================================================
# Included by the top Makefile after eco/misses.mk. Each check calls a
# release 1.1 rule with the new level's folders. No rule here depends on a
# layout file, and the clock rules get their databases as old files (-o),
# so nothing here starts a layout stage, the ECO or the metal-only change.
# A missing file fails the check instead.

MISSES_LEVELS        := base eco
MISSES_START_base    := $(FLOW_DIR)
MISSES_START_eco     := $(ECO_DIR)
MISSES_SDC_base      := constraints/func.sdc
MISSES_SDC_eco       := constraints/func_eco.sdc
MISSES_PINS_base     := flow/pin_order_base.txt
MISSES_PINS_eco      := flow/pin_order_base.txt eco/pin_order.txt

# The base level takes the base's rules and variables, the ECO level the
# ECO revision's (eco- targets, ECO_ variables), whose hand-off modes
# read constraints/func.sdc and constraints/func_eco.sdc.
MISSES_RULE_base     :=
MISSES_RULE_eco      := eco-
MISSES_VAR_base      :=
MISSES_VAR_eco       := ECO_

# The ECO revision and the metal-only change keep the chains that the
# base's scan stage stitched, spare flops included.
MISSES_CHAINS        := $(FLOW_DIR)/reports/scan_chains.rpt

misses_per_level = $(addprefix $(1)-,$(MISSES_LEVELS))

MISSES_SCAN          := $(call misses_per_level,misses-scan)
MISSES_CLOCK         := $(call misses_per_level,misses-clock)
MISSES_SPARES        := $(call misses_per_level,misses-spares)
MISSES_GDS           := $(call misses_per_level,misses-gds)
MISSES_HANDOFF       := $(call misses_per_level,misses-handoff)
MISSES_VIEW_CHECKS   := $(call misses_per_level,misses-view-checks)
MISSES_CHECKS        := $(call misses_per_level,misses-checks)

.PHONY: misses-checks $(MISSES_CHECKS) $(MISSES_SCAN) $(MISSES_CLOCK) $(MISSES_SPARES) \
        $(MISSES_GDS) $(MISSES_HANDOFF) $(MISSES_VIEW_CHECKS)

# ============================================================================
# Scan flush and unknown outputs
# ============================================================================
# The four-state run simulates the patched RTL beside the final netlist.
$(MISSES_SCAN): misses-scan-%: $(MISSES_STAMP)
	$(MAKE) scan-shift-routed SCAN_ROUTED=$(MISSES_DIR)/$*/6_final.v \
	  SCAN_CHAINS=$(MISSES_CHAINS) CHECKS_DIR=$(MISSES_DIR)/$*/checks
	$(MAKE) xcheck XCHECK_NETLIST=$(MISSES_DIR)/$*/6_final.v XCHECK_PREREQ= \
	  XCHECK_DESIGN=$(MISSES_DESIGN) CHECKS_DIR=$(MISSES_DIR)/$*/checks

# ============================================================================
# Clock tree against release 1.1
# ============================================================================
# Both sides are reported afresh, so that neither release 1.1's report
# folders nor a report older than the level's layout are used.
$(MISSES_CLOCK): misses-clock-%:
	rm -f $(MISSES_DIR)/$*/checks/clock/clock_report_*.rpt $(MISSES_DIR)/$*/checks/clock_start/clock_report_*.rpt
	$(MAKE) eco-clock -o $(MISSES_START_$*)/6_final.odb -o $(MISSES_DIR)/$*/6_final.odb \
	  CLOCK_LAYOUT_DIR=$(MISSES_START_$*) \
	  CLOCK_REPORT_DIR=$(MISSES_DIR)/$*/checks/clock_start \
	  CLOCK_LOG_DIR=$(MISSES_DIR)/$*/checks/clock_start \
	  ECO_CLOCK_LAYOUT_DIR=$(MISSES_DIR)/$* \
	  ECO_CLOCK_REPORT_DIR=$(MISSES_DIR)/$*/checks/clock \
	  ECO_CLOCK_LOG_DIR=$(MISSES_DIR)/$*/checks/clock

# ============================================================================
# Spare use and metal-only GDS
# ============================================================================
# Spares used by cell, as the specification's mapping lists them (section
# 13.1), the tie cells aside. Island east_1 stays free.
MISSES_SPARES_USED   := a21oi_1=8 buf_2=14 inv_1=14 mux2_1=17 nand2_1=14 nor2_1=8 o21ai_1=8 sdfrtp_1=22 xor2_1=12
MISSES_SPARES_FREE   := spare_east_1_

# $(1) use list
define misses_spares_match
	@used=$$(awk -F, 'NR > 2 && $$4 == "used" && $$2 !~ /conb_1$$/ { sub("sky130_fd_sc_hd__", "", $$2); print $$2 }' $(1) \
	  | LC_ALL=C sort | uniq -c | awk '{ print $$2 "=" $$1 }' | paste -sd ' '); \
	  test "$$used" = "$(MISSES_SPARES_USED)" \
	  || { echo "misses: spares used $$used"; echo "misses: the mapping takes $(MISSES_SPARES_USED)"; exit 1; }
	@awk -F, '$$4 == "used" && index($$1, "$(MISSES_SPARES_FREE)") == 1 { print "misses: " $$1 " is used"; found = 1 } \
	  END { exit found }' $(1)
endef

# A change writes metal, so a GDS equal to its start fails
# $(1) report
define misses_gds_changed
	@grep -qE "^compare_gds: PASS, [1-9][0-9]* layers? changed$$" $(1) \
	  || { echo "misses: $(1) shows no changed layer"; exit 1; }
endef

$(MISSES_SPARES): misses-spares-%:
	$(MAKE) spare-use SPARE_LAYOUT=$(MISSES_DIR)/$* SPARE_START=$(MISSES_START_$*) \
	  SPARE_OUT=$(MISSES_DIR)/$*/checks/spares
	$(call misses_spares_match,$(MISSES_DIR)/$*/checks/spares/spares_use.csv)

$(MISSES_GDS): misses-gds-%:
	mkdir -p $(MISSES_DIR)/$*/checks
	$(MAKE) gds-compare GDS_NEW=$(MISSES_DIR)/$*/6_final.gds GDS_START=$(MISSES_START_$*)/6_final.gds \
	  GDS_COMPARE_OUT=$(MISSES_DIR)/$*/checks/gds_compare.rpt
	$(call misses_gds_changed,$(MISSES_DIR)/$*/checks/gds_compare.rpt)

# The base's start against itself: no spare is used and no layer changes,
# and both checks must fail on that alone.
MISSES_BAD_DIR       := $(MISSES_DIR)/base/checks/bad

.PHONY: misses-checks-bad
misses-checks-bad:
	@rm -rf $(MISSES_BAD_DIR)
	@mkdir -p $(MISSES_BAD_DIR)
	$(MAKE) spare-use SPARE_LAYOUT=$(MISSES_START_base) SPARE_START=$(MISSES_START_base) \
	  SPARE_OUT=$(MISSES_BAD_DIR)/spares > $(MISSES_BAD_DIR)/spares.log 2>&1
	@if $(MAKE) --no-print-directory misses-spares-match-bad > $(MISSES_BAD_DIR)/spares_match.log 2>&1; then \
	  echo "misses: the spare check passed a layout with no spare used"; exit 1; fi
	@grep -q "^misses: spares used $$" $(MISSES_BAD_DIR)/spares_match.log \
	  || { cat $(MISSES_BAD_DIR)/spares_match.log; echo "misses: the spare check failed for another reason"; exit 1; }
	$(MAKE) gds-compare GDS_NEW=$(MISSES_START_base)/6_final.gds GDS_START=$(MISSES_START_base)/6_final.gds \
	  GDS_COMPARE_OUT=$(MISSES_BAD_DIR)/gds_compare.rpt > $(MISSES_BAD_DIR)/gds.log 2>&1
	@if $(MAKE) --no-print-directory misses-gds-changed-bad > $(MISSES_BAD_DIR)/gds_changed.log 2>&1; then \
	  echo "misses: the GDS check passed a GDS equal to its start"; exit 1; fi
	@grep -q "shows no changed layer" $(MISSES_BAD_DIR)/gds_changed.log \
	  || { cat $(MISSES_BAD_DIR)/gds_changed.log; echo "misses: the GDS check failed for another reason"; exit 1; }
	@echo "misses: unchanged start failed the spare and GDS checks as expected"

.PHONY: misses-spares-match-bad misses-gds-changed-bad
misses-spares-match-bad:
	$(call misses_spares_match,$(MISSES_BAD_DIR)/spares/spares_use.csv)

misses-gds-changed-bad:
	$(call misses_gds_changed,$(MISSES_BAD_DIR)/gds_compare.rpt)

# ============================================================================
# Hand-off views
# ============================================================================
# The release 1.1 Liberty rules name their own database, so each corner is
# written here, one session for each.
$(MISSES_HANDOFF): misses-handoff-%:
	@test -n "$(PNR)" || { echo "misses_checks.mk: PNR is not set by tools/tools.mk"; exit 1; }
	rm -rf $(MISSES_DIR)/$*/handoff
	mkdir -p $(MISSES_DIR)/$*/handoff $(MISSES_DIR)/$*/checks/views

	$(MAKE) abstract-lef ABSTRACT_LAYOUT_DIR=$(MISSES_DIR)/$* \
	  ABSTRACT_LEF=$(MISSES_DIR)/$*/handoff/acq.lef ABSTRACT_LOG_DIR=$(MISSES_DIR)/$*/checks/views

	@for entry in $(LIBERTY_CORNERS); do corner=$${entry%%=*}; condition=$${entry#*=}; \
	  log=$(MISSES_DIR)/$*/checks/views/views_$$condition.log; \
	  echo "misses $* views: lib $$condition"; \
	  VIEW_BUILD_DIR=$(MISSES_DIR)/$* VIEW_SDC=$(MISSES_SDC_$*) VIEW_KIND=lib VIEW_CORNER=$$corner \
	    $(PNR) $(PNR_FLAGS) scripts/write_views.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  test -s $(MISSES_DIR)/$*/handoff/acq_$$condition.lib \
	    || { echo "misses $* views: acq_$$condition.lib not written, see $$log"; exit 1; }; \
	done

	cp $(MISSES_DIR)/$*/6_final.v $(MISSES_DIR)/$*/handoff/acq.v
	cp $(MISSES_DIR)/$*/6_final.def $(MISSES_DIR)/$*/handoff/acq.def
	cp $(MISSES_DIR)/$*/6_final.gds $(MISSES_DIR)/$*/handoff/acq.gds
	for corner in $(CLOCK_CORNERS); do \
	  cp $(MISSES_DIR)/$*/6_final_$$corner.spef $(MISSES_DIR)/$*/handoff/acq_$$corner.spef; done
	cp $(MISSES_PINS_$*) $(MISSES_DIR)/$*/handoff/

	$(MAKE) $(MISSES_RULE_$*)handoff-sdc $(MISSES_VAR_$*)HANDOFF_SDC_LAYOUT=$(MISSES_DIR)/$* \
	  $(MISSES_VAR_$*)HANDOFF_SDC_LOGS=$(MISSES_DIR)/$*/checks/handoff_sdc

# ============================================================================
# Checks of the views
# ============================================================================
$(MISSES_VIEW_CHECKS): misses-view-checks-%: misses-handoff-%
	$(MAKE) $(MISSES_RULE_$*)abstract-check $(MISSES_VAR_$*)ABSTRACT_LAYOUT_DIR=$(MISSES_DIR)/$* \
	  ABSTRACT_LOG_DIR=$(MISSES_DIR)/$*/checks/abstract
	$(MAKE) $(MISSES_RULE_$*)handoff-timing $(MISSES_VAR_$*)HANDOFF_SDC_LAYOUT=$(MISSES_DIR)/$* \
	  $(MISSES_VAR_$*)HANDOFF_SDC_LOGS=$(MISSES_DIR)/$*/checks/handoff_sdc
	$(MAKE) $(MISSES_RULE_$*)liberty-check $(MISSES_VAR_$*)LIBERTY_LAYOUT=$(MISSES_DIR)/$* \
	  $(MISSES_VAR_$*)LIBERTY_SDC=$(MISSES_SDC_$*) $(MISSES_VAR_$*)LIBERTY_OUT=$(MISSES_DIR)/$*/checks/liberty

# ============================================================================
# Both levels
# ============================================================================
.NOTPARALLEL: misses-checks $(MISSES_CHECKS)

$(MISSES_CHECKS): misses-checks-%: misses-scan-% misses-clock-% misses-spares-% misses-gds-% misses-view-checks-%

misses-checks: misses-checks-bad $(MISSES_CHECKS)
