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

# A trial of another design file or settings takes a build folder of its
# own, for example:
#   make fast-layouts FAST_BUILD=build/fast_trial FAST_SETTINGS=FILE
FAST_BUILD    ?= build/fast
FAST_DESIGN   ?= design_fast.json
FAST_SETTINGS ?= flow/fast/settings.tcl
FAST_VARS  := \
  DESIGN_FILE=$(FAST_DESIGN) \
  SYNTH_DIR=$(FAST_BUILD)/synth \
  SYNTH_SDC=constraints/func_fast.sdc \
  EQUIV_DIR=$(FAST_BUILD)/equiv \
  FLOW_DIR=$(FAST_BUILD)/flow \
  FLOW_NETLIST=$(FAST_BUILD)/synth/acq.v \
  FLOW_SETTINGS=$(FAST_SETTINGS) \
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
  XCHECK_DESIGN=$(FAST_DESIGN) \
  HANDOFF_SDC_LOGS=$(FAST_BUILD)/handoff_sdc/base \
  'HANDOFF_SDC_MODES=func=constraints/func_fast.sdc shift=constraints/shift.sdc' \
  ECO_HANDOFF_SDC_LOGS=$(FAST_BUILD)/handoff_sdc/eco \
  'ECO_HANDOFF_SDC_MODES=func=constraints/func_fast_eco.sdc shift=constraints/shift.sdc' \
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
  'SPARE_RUN=run X' \
  SIGNOFF_DESIGN_OUT=$(FAST_BUILD)/signoff-design \
  SIGNOFF_EARLY_OUT=$(FAST_BUILD)/signoff-early \
  SIGNOFF_EARLY_ECO_OUT=$(FAST_BUILD)/signoff-early-eco

.PHONY: fast-%
fast-%:
	$(MAKE) $(FAST_VARS) $*

# Targets with a folder, such as a stage's database: make fast FAST=PATH
.PHONY: fast
fast:
	$(MAKE) $(FAST_VARS) $(FAST)

# Both layouts of the grade, for the sign-off target
.PHONY: fast-layouts fast-ir-feed-eco
fast-layouts:
	$(MAKE) $(FAST_VARS) $(FAST_BUILD)/flow/6_final.gds $(FAST_BUILD)/eco/6_final.gds

# Strap-end IR analysis of the ECO revision
fast-ir-feed-eco:
	$(MAKE) $(FAST_VARS) ir-feed IR_LAYOUT=$(FAST_BUILD)/eco \
	  IR_POWER=build/signoff/acq_fast_eco/power/instances.tsv \
	  IR_CONFIG=signoff/acq_fast_eco.toml IR_OUT=$(FAST_BUILD)/ir_eco

# ============================================================================
# Pins against the 75 MHz grade
# ============================================================================
# Every pin of both revisions must sit where the 75 MHz grade's pin tables
# put it. The tables are compared below their generated header. The bad
# case moves core_clk by 31.28 um, as the pin placer did when the west
# group was left free, and must fail on that line alone.
FAST_PIN_BAD := tests/cases/pins_grade/pins_base_moved.rst

pin_body = sed 1,6d $(1)

.PHONY: fast-pin-compare fast-pin-compare-bad
fast-pin-compare:
	@for table in pins_base.rst pins_eco.rst; do \
	  diff <($(call pin_body,doc/generated/$$table)) <($(call pin_body,doc/generated/fast/$$table)) \
	    || { echo "pins: doc/generated/fast/$$table differs from the 75 MHz grade's"; exit 1; }; \
	done
	@echo "pins: both revisions of the grade have every pin of the 75 MHz grade in place"

fast-pin-compare-bad:
	@mkdir -p $(FAST_BUILD)
	@if diff <($(call pin_body,doc/generated/pins_base.rst)) $(FAST_PIN_BAD) > $(FAST_BUILD)/pin_compare_bad.diff; then \
	  echo "pins: the comparison passed a moved core_clk"; exit 1; fi
	@test "$$(grep -c '^[<>]' $(FAST_BUILD)/pin_compare_bad.diff)" = 2 \
	  && grep -q '^> ``core_clk``  *met3   0.400   640.900' $(FAST_BUILD)/pin_compare_bad.diff \
	  || { cat $(FAST_BUILD)/pin_compare_bad.diff; echo "pins: the comparison failed, but not on core_clk alone"; exit 1; }
	@echo "pins: moved core_clk failed as expected"

# ============================================================================
# Testbench at the grade's period
# ============================================================================
# Every run in both simulators at 11.111 ns, on the case files that the
# 75 MHz grade runs, with the defines of the grade's design file and the
# clock-gate checks bound into the design. The judge wants a verdict for
# each run of the grade's design file in each simulator, no failure beyond
# the listed misses, and a closing count that agrees, which catches the
# Verilator time budget.
FAST_BENCH_LOG    := $(FAST_BUILD)/bench/bench.log
FAST_BENCH_RUNS    = $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design_fast.json"))["bench"]["plusargs"]))')
FAST_BENCH_MISSES :=
FAST_DEFINES       = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_fast.json")).get("defines") or []))')
FAST_BENCH_EXTRA  := tests/power/power_checks.sv

.PHONY: fast-bench fast-bench-judge fast-bench-bad
fast-bench:
	@mkdir -p $(FAST_BUILD)/bench
	@RTL_DEFINES="$(FAST_DEFINES)" BENCH_EXTRA_FILES="$(FAST_BENCH_EXTRA)" \
	  BENCH_PERIOD_NS=11.111 BENCH_BUILD=$(FAST_BUILD)/bench/run scripts/run_bench.sh \
	  > $(FAST_BENCH_LOG) 2>&1 || true
	@cat $(FAST_BENCH_LOG)
	@$(MAKE) --no-print-directory fast-bench-judge

fast-bench-judge:
	@test -s $(FAST_BENCH_LOG) || { echo "bench at 11.111 ns: no log $(FAST_BENCH_LOG)"; exit 1; }
	@for simulator in verilator simulator; do \
	  judged=$$(awk -v s=$$simulator '$$1 == s && ($$3 == "PASS" || $$3 == "FAIL") { print $$2 }' $(FAST_BENCH_LOG) | sort | paste -sd ' '); \
	  runs=$$(echo $(FAST_BENCH_RUNS) | tr ' ' '\n' | sort | paste -sd ' '); \
	  test -n "$$runs" && test "$$judged" = "$$runs" \
	    || { echo "bench at 11.111 ns: $$simulator judged '$$judged', the runs are '$$runs'"; exit 1; }; \
	  failed=$$(awk -v s=$$simulator '$$1 == s && $$3 == "FAIL" { print $$2 }' $(FAST_BENCH_LOG) | sort | paste -sd ' '); \
	  expected=$$(echo $(FAST_BENCH_MISSES) | tr ' ' '\n' | sort | paste -sd ' '); \
	  test "$$failed" = "$$expected" \
	    || { echo "bench at 11.111 ns: $$simulator failed '$$failed', the listed misses are '$$expected'"; exit 1; }; \
	done
	@misses=$$((2 * $(words $(FAST_BENCH_MISSES)))); \
	  count="$$((2 * $(words $(FAST_BENCH_RUNS)) - misses)) passed, $$misses failed"; \
	  grep -qx "$$count" $(FAST_BENCH_LOG) \
	    || { echo "bench at 11.111 ns: $(FAST_BENCH_LOG) does not close with '$$count'"; exit 1; }
	@echo "bench at 11.111 ns: every run judged in both simulators, listed misses '$(FAST_BENCH_MISSES)'"

# A log in which one run fails, judged against the empty list, must fail
# and name that run.
FAST_BENCH_BAD := tests/cases/bench_grade/one_failure.txt

fast-bench-bad:
	@mkdir -p $(FAST_BUILD)/bench
	@if $(MAKE) --no-print-directory fast-bench-judge FAST_BENCH_LOG=$(FAST_BENCH_BAD) FAST_BENCH_MISSES= \
	    > $(FAST_BUILD)/bench/bad.log 2>&1; then \
	  echo "bench at 11.111 ns: a log with a failing run passed"; exit 1; fi
	@grep -q "simulator failed 'overrun', the listed misses are ''" $(FAST_BUILD)/bench/bad.log \
	  || { cat $(FAST_BUILD)/bench/bad.log; echo "bench at 11.111 ns: failed without naming test=overrun"; exit 1; }
	@echo "bench at 11.111 ns: a failing run failed as expected"
