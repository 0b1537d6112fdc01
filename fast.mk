# ============================================================================
# fast.mk : the 90 MHz grade, acq_fast, and its ECO revision, acq_fast_eco
# ============================================================================
# Included by the top Makefile. The grade runs the same make rules as the
# 75 MHz grade in a make of its own, with its own build folder, netlist,
# constraints, layout settings, ECO settings and sign-off configurations,
# so every stage and own check of acq and acq_eco serves it as well:
#
#   make fast-TARGET     (e.g. fast-place, fast-checks, fast-eco-clock)
#
# The released levels' files and folders are not touched by these runs.

FAST_BUILD := build/fast
FAST_VARS  := \
  SYNTH_DIR=$(FAST_BUILD)/synth \
  SYNTH_SDC=constraints/func_fast.sdc \
  EQUIV_DIR=$(FAST_BUILD)/equiv \
  FLOW_DIR=$(FAST_BUILD)/flow \
  FLOW_NETLIST=$(FAST_BUILD)/synth/acq.v \
  FLOW_SETTINGS=flow/fast/settings.tcl \
  FLOW_SDC=constraints/func_fast.sdc \
  SCAN_DEF=$(FAST_BUILD)/flow/4_scan.def \
  SCAN_NETLIST=$(FAST_BUILD)/flow/4_scan.v \
  FINAL_GDS=$(FAST_BUILD)/flow/6_final.gds \
  ECO_DIR=$(FAST_BUILD)/eco \
  ECO_SETTINGS=eco/fast/settings.tcl \
  CONFIG=signoff/acq_fast.toml \
  ECO_CONFIG=signoff/acq_fast_eco.toml \
  'ECO_VIEW_ENV=VIEW_BUILD_DIR=$(FAST_BUILD)/eco VIEW_SDC=constraints/func_fast_eco.sdc' \
  CHECKS_DIR=$(FAST_BUILD)/checks \
  SCAN_CHAINS=$(FAST_BUILD)/flow/reports/scan_chains.rpt \
  SCAN_PREREQ=$(FAST_BUILD)/flow/4_scan.odb \
  SCAN_ROUTED=$(FAST_BUILD)/flow/6_final.v \
  XCHECK_NETLIST=$(FAST_BUILD)/synth/acq.v \
  XCHECK_DESIGN=design_fast.json \
  HANDOFF_SDC_LOGS=$(FAST_BUILD)/handoff_sdc/base \
  'HANDOFF_SDC_MODES=func=constraints/func_fast.sdc shift=constraints/shift_fast.sdc' \
  ECO_HANDOFF_SDC_LOGS=$(FAST_BUILD)/handoff_sdc/eco \
  'ECO_HANDOFF_SDC_MODES=func=constraints/func_fast_eco.sdc shift=constraints/shift_fast.sdc' \
  LIBERTY_SDC=constraints/func_fast.sdc \
  LIBERTY_OUT=$(FAST_BUILD)/liberty/base \
  ECO_LIBERTY_SDC=constraints/func_fast_eco.sdc \
  ECO_LIBERTY_OUT=$(FAST_BUILD)/liberty/eco \
  LIBERTY_BAD_OUT=$(FAST_BUILD)/liberty/bad \
  ABSTRACT_LOG_DIR=$(FAST_BUILD)/abstract \
  IR_LAYOUT=$(FAST_BUILD)/flow \
  IR_POWER=build/signoff/acq_fast/power/instances.tsv \
  IR_CONFIG=signoff/acq_fast.toml \
  IR_OUT=$(FAST_BUILD)/ir \
  GDS_COMPARE_DIR=$(FAST_BUILD)/gds_compare \
  SRAM_SLEW_DIR=$(FAST_BUILD)/sram_slew \
  PIN_TABLE_DIR=doc/generated/fast \
  SPARE_BUILD=$(FAST_BUILD)/spares \
  SPARE_BAD_DIR=$(FAST_BUILD)/checks/spares_bad \
  SPARE_CASE_DIR=$(FAST_BUILD)/checks/spares_use \
  'SPARE_RUN=run F' \
  SIGNOFF_DESIGN_OUT=$(FAST_BUILD)/signoff-design \
  SIGNOFF_EARLY_OUT=$(FAST_BUILD)/signoff-early

.PHONY: fast-%
fast-%:
	$(MAKE) $(FAST_VARS) $*

# Targets with a folder, such as a stage's database: make fast FAST=PATH
.PHONY: fast
fast:
	$(MAKE) $(FAST_VARS) $(FAST)
