# ============================================================================
# budget.mk : run R's paths against the 90 MHz budgets
# ============================================================================

OPENROAD       ?= openroad
PYTHON         ?= python3
BUDGET_DIR     := build/budget
BUDGET_RST     := doc/generated/fast_budget_paths.rst
BUDGET_THREADS ?= 4
BUDGET_TCL     := $(OPENROAD) -no_splash -threads $(BUDGET_THREADS) -exit scripts/budget_paths.tcl
BUDGET_PY      := $(PYTHON) scripts/budget_paths.py

# ============================================================================
# Table of the specification
# ============================================================================
# No rule here makes run R's files, so the table comes from the layout as it
# stands and never starts a layout run.
.PHONY: budget-paths budget-paths-bad
budget-paths: scripts/budget_paths.tcl scripts/budget_paths.py
	@mkdir -p $(BUDGET_DIR) $(dir $(BUDGET_RST))
	BUDGET_OUT=$(BUDGET_DIR)/paths.tsv $(BUDGET_TCL) > $(BUDGET_DIR)/paths.log 2>&1 \
	  || { tail -n 20 $(BUDGET_DIR)/paths.log; echo "budget_paths: see $(BUDGET_DIR)/paths.log"; exit 1; }
	@grep "^budget_paths:" $(BUDGET_DIR)/paths.log
	$(BUDGET_PY) --paths $(BUDGET_DIR)/paths.tsv --out $(BUDGET_RST) --target budget-paths

# ============================================================================
# Bad cases
# ============================================================================
# Each input must fail, and with its own fault named: a missing SPEF, a SPEF
# cut short, a list without endpoints, and a crossing from ddc_clk into
# core_clk that no bound covers.
BUDGET_BAD := $(BUDGET_DIR)/bad

budget-paths-bad: scripts/budget_paths.tcl scripts/budget_paths.py
	@mkdir -p $(BUDGET_BAD)
	@awk '/^\*D_NET/ { nets++ } nets > 1000 { exit } { print }' build/flow/6_final_slow.spef > $(BUDGET_BAD)/short.spef
	@for case in "missing.spef:missing.spef not found" \
	             "short.spef:loaded nets without extracted wires"; do \
	  spef=$(BUDGET_BAD)/$${case%%:*}; fault=$${case#*:}; \
	  if BUDGET_SPEF=$$spef BUDGET_OUT=$(BUDGET_BAD)/paths.tsv $(BUDGET_TCL) > $(BUDGET_BAD)/tcl.log 2>&1; then \
	    echo "budget_paths.tcl passed $$spef"; exit 1; fi; \
	  grep -qF "$$fault" $(BUDGET_BAD)/tcl.log \
	    || { tail -n 5 $(BUDGET_BAD)/tcl.log; echo "budget_paths.tcl failed on $$spef without naming: $$fault"; exit 1; }; \
	  echo "budget_paths.tcl bad case: $$(grep "^budget_paths:" $(BUDGET_BAD)/tcl.log | tail -n 1)"; \
	done
	@printf '%s\n' "# budget_paths def bad" "# budget_paths spef bad" "# budget_paths sdc bad" \
	  "# budget_paths cut ports 30.0" "# budget_paths period core_clk 13.333" \
	  "# budget_paths period axi_aclk 26.666" "# budget_paths period ddc_clk 25" \
	  > $(BUDGET_BAD)/empty.tsv
	@printf 'query\tendpoint\tend_kind\tend_clock\tend_edge\tcheck\tstartpoint\tstart_kind\tstart_clock\tstart_edge\tslack_ns\n' \
	  >> $(BUDGET_BAD)/empty.tsv
	@{ cat $(BUDGET_BAD)/empty.tsv; \
	   printf 'ddc_clk_rise\tu_sample_cdc.count_q/D\tregister\tcore_clk\trise\tsetup\tu_sample_cdc.write_q/Q\tregister\tddc_clk\trise\t0.1000\n'; \
	 } > $(BUDGET_BAD)/crossing.tsv
	@for case in "empty.tsv:no endpoint" "crossing.tsv:has no relation"; do \
	  paths=$(BUDGET_BAD)/$${case%%:*}; fault=$${case#*:}; \
	  if output=$$($(BUDGET_PY) --paths $$paths --out - 2>&1); then \
	    echo "budget_paths.py passed $$paths"; exit 1; fi; \
	  grep -qF "$$fault" <<< "$$output" \
	    || { echo "$$output"; echo "budget_paths.py failed on $$paths without naming: $$fault"; exit 1; }; \
	  echo "budget_paths.py bad case: $$output"; \
	done
	@echo "budget_paths: bad cases failed as expected"

# ============================================================================
# The 90 MHz grade's own paths
# ============================================================================
# The same list on the grade's final database with its own constraints,
# and its worst slack by unit and relation. An empty list must fail.
FAST_UNIT_DIR := build/fast/budget

.PHONY: fast-unit-paths fast-unit-paths-bad
fast-unit-paths: scripts/budget_paths.tcl scripts/unit_paths.py
	@mkdir -p $(FAST_UNIT_DIR)
	BUDGET_DEF=build/fast/flow/6_final.def BUDGET_SPEF=build/fast/flow/6_final_slow.spef \
	  BUDGET_SDC=constraints/func_fast.sdc BUDGET_OUT=$(FAST_UNIT_DIR)/paths.tsv \
	  $(BUDGET_TCL) > $(FAST_UNIT_DIR)/paths.log 2>&1 \
	  || { tail -n 20 $(FAST_UNIT_DIR)/paths.log; echo "budget_paths: see $(FAST_UNIT_DIR)/paths.log"; exit 1; }
	$(PYTHON) scripts/unit_paths.py --paths $(FAST_UNIT_DIR)/paths.tsv | tee $(FAST_UNIT_DIR)/units.txt

fast-unit-paths-bad: scripts/unit_paths.py
	@mkdir -p $(FAST_UNIT_DIR)
	@printf '%s\n' "# empty" > $(FAST_UNIT_DIR)/empty.tsv
	@if output=$$($(PYTHON) scripts/unit_paths.py --paths $(FAST_UNIT_DIR)/empty.tsv 2>&1); then \
	  echo "unit_paths passed an empty list"; exit 1; fi; \
	  grep -qF "no endpoint" <<< "$$output" || { echo "$$output"; echo "unit_paths failed without naming the empty list"; exit 1; }; \
	  echo "unit_paths bad case: $$output"
