# ============================================================================
# power.mk : clock-gate checks of the 90 MHz grade
# ============================================================================
# Included by the top Makefile after fast.mk, whose fast-bench binds
# tests/power/power_checks.sv into every run of the grade's bench.

POWER_DIR       := build/fast/power_checks
XCHECK_POWER    := build/fast/xcheck_power
POWER_LOGS      := $(FAST_BUILD)/bench/run/logs
POWER_WORKLOAD  := $(POWER_LOGS)/verilator_workload.log $(POWER_LOGS)/simulator_workload.log

.PHONY: fast-power-checks-bad fast-power-activity fast-power-activity-bad \
        fast-xcheck-power fast-xcheck-power-bad

# ============================================================================
# Assertions
# ============================================================================
# A copy of the RTL whose capture gates lose the read term of their enable
# runs the span run in both simulators. Each must fail on a capture
# column's read register.
POWER_BAD_PATCH := tests/power/ram_gate_without_read.patch
POWER_BAD_ERROR := power check g_bank\[[0-3]\]\.bank_[ab]: clock gated off at an edge where the read register loads

fast-power-checks-bad:
	@rm -rf $(POWER_DIR)/bad
	@mkdir -p $(POWER_DIR)/bad/src
	@cp -r rtl $(POWER_DIR)/bad/src/
	@patch -s -d $(POWER_DIR)/bad/src -p1 < $(POWER_BAD_PATCH)
	@sed 's#^rtl/#$(POWER_DIR)/bad/src/rtl/#' tb/acq_tb.f > $(POWER_DIR)/bad/acq_tb.f
	@if RTL_DEFINES="$(FAST_DEFINES)" BENCH_EXTRA_FILES=tests/power/power_checks.sv BENCH_RUNS=span \
	    BENCH_FILE_LIST=$(POWER_DIR)/bad/acq_tb.f BENCH_PERIOD_NS=11.111 BENCH_BUILD=$(POWER_DIR)/bad/run \
	    scripts/run_bench.sh > $(POWER_DIR)/bad/bench.log 2>&1; then \
	  cat $(POWER_DIR)/bad/bench.log; echo "power checks: a capture gate without its read term passed"; exit 1; fi
	@for simulator in verilator simulator; do \
	  grep -qE "^$$simulator +span +FAIL" $(POWER_DIR)/bad/bench.log \
	    || { cat $(POWER_DIR)/bad/bench.log; echo "power checks: $$simulator did not fail the span run"; exit 1; }; \
	  line=$$(grep -m1 -E "$(POWER_BAD_ERROR)" $(POWER_DIR)/bad/run/logs/$${simulator}_span.log) \
	    || { echo "power checks: $$simulator failed without naming a capture gate's read register"; exit 1; }; \
	  echo "power checks bad case, $$simulator: $$line"; \
	done
	@echo "power checks: the narrowed capture gate enable failed as expected"

# ============================================================================
# Open edges against the rules
# ============================================================================
fast-power-activity:
	python3 tests/power/gate_activity.py $(POWER_WORKLOAD)

# A gate open beyond its rule, and a gate without a count, must each fail
# and name that gate.
POWER_ACTIVITY_CASES := tests/cases/power_activity

fast-power-activity-bad:
	@mkdir -p $(POWER_DIR)
	@for case in over_rule:g_bank[2].bank_a missing_gate:u_metric; do \
	  file=$(POWER_ACTIVITY_CASES)/$${case%%:*}.txt; gate=$${case#*:}; log=$(POWER_DIR)/activity_$${case%%:*}.log; \
	  if python3 tests/power/gate_activity.py $$file > $$log 2>&1; then \
	    cat $$log; echo "gate activity: $$file passed"; exit 1; fi; \
	  failures=$$(grep "^gate_activity: FAIL " $$log); \
	  test -n "$$failures" && ! echo "$$failures" | grep -vqF " $$gate " \
	    || { cat $$log; echo "gate activity: $$file failed, but not on $$gate alone"; exit 1; }; \
	  echo "$$failures" | sed 's/^gate_activity: FAIL /gate activity bad case: /'; \
	done
	@echo "gate activity: the over-open and the missing gate failed as expected"

# ============================================================================
# Four-state run at 11.111 ns
# ============================================================================
fast-xcheck-power:
	tests/power/xcheck_power.sh --design design_fast.json --out $(XCHECK_POWER)/run

# One capture macro's read data is forced unknown through the first search.
# The metric words that the window returns must then fail.
fast-xcheck-power-bad:
	@mkdir -p $(XCHECK_POWER)
	@if tests/power/xcheck_power.sh --design design_fast.json --out $(XCHECK_POWER)/bad --force-x \
	    > $(XCHECK_POWER)/bad.log 2>&1; then \
	  cat $(XCHECK_POWER)/bad.log; echo "xcheck_power: a forced unknown passed"; exit 1; fi
	@grep -E "^xcheck_power: s_axi_rdata +fail " $(XCHECK_POWER)/bad.log \
	  || { cat $(XCHECK_POWER)/bad.log; echo "xcheck_power: the forced unknown did not reach s_axi_rdata"; exit 1; }
	@echo "xcheck_power: forced unknown failed as expected"
