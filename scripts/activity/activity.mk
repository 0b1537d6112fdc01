# ============================================================================
# activity.mk : register-load shares of the workload run
# ============================================================================

YOSYS             ?= yosys
ACTIVITY_DESIGN   ?= design_fast.json
ACTIVITY_DIR      := build/fast/activity
ACTIVITY_RST      := doc/generated/fast/activity_shares.rst
ACTIVITY_TEST     := workload
ACTIVITY_SCOPE    = $(ACTIVITY_BENCH).dut
ACTIVITY_TIMEOUT  := 600

ACTIVITY_JSON     = python3 -c 'import json; design = json.load(open("$(ACTIVITY_DESIGN)")); print($(1))'
ACTIVITY_TOP      := $(shell $(call ACTIVITY_JSON,design["top"]))
ACTIVITY_BENCH    := $(shell $(call ACTIVITY_JSON,design["bench"]["top"]))
ACTIVITY_PERIOD   := $(shell $(call ACTIVITY_JSON,[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"][0]))
ACTIVITY_RTL      := $(shell $(call ACTIVITY_JSON," ".join(design["files"])))
ACTIVITY_BENCH_FILES := $(shell $(call ACTIVITY_JSON," ".join(design["bench"]["files"])))
ACTIVITY_CELLS    := $(filter tb/models/%,$(ACTIVITY_BENCH_FILES))
ACTIVITY_DEFINES  := $(shell $(call ACTIVITY_JSON," ".join(design.get("defines") or [])))
ACTIVITY_CASE     := $(wildcard tests/cases/$(ACTIVITY_TEST)/*)

ACTIVITY_NETLIST  := $(ACTIVITY_DIR)/rtl.json
ACTIVITY_MAP      := $(ACTIVITY_DIR)/map.json
ACTIVITY_MONITOR  := $(ACTIVITY_DIR)/activity_monitor.sv
ACTIVITY_SIM      := $(ACTIVITY_DIR)/sim/$(ACTIVITY_BENCH)
ACTIVITY_LOG      := $(ACTIVITY_DIR)/run.log

.PHONY: activity-shares activity-shares-bad

# ----------------------------------------------------------------------------
# Registers as synthesis reads them
# ----------------------------------------------------------------------------
# The cell and macro models are read as black boxes for their ports alone,
# so that each gated clock is traced to its gate.
ACTIVITY_READ := read_verilog -lib $(ACTIVITY_CELLS); \
  read_slang --ignore-assertions $(addprefix -D ,$(ACTIVITY_DEFINES)) --top $(ACTIVITY_TOP) $(ACTIVITY_RTL); \
  hierarchy -top $(ACTIVITY_TOP); proc; write_json $(ACTIVITY_NETLIST)

$(ACTIVITY_NETLIST): $(ACTIVITY_RTL) $(ACTIVITY_CELLS) $(ACTIVITY_DESIGN)
	@mkdir -p $(ACTIVITY_DIR)
	$(YOSYS) -q -l $(ACTIVITY_DIR)/yosys.log -p '$(ACTIVITY_READ)' > /dev/null 2>&1 \
	  || { tail -n 20 $(ACTIVITY_DIR)/yosys.log; echo "activity: reading the RTL failed"; rm -f $@; exit 1; }

$(ACTIVITY_MAP): $(ACTIVITY_NETLIST) scripts/activity/monitor.py
	python3 scripts/activity/monitor.py --netlist $< --design $(ACTIVITY_DESIGN) \
	  --scope $(ACTIVITY_SCOPE) --monitor $(ACTIVITY_MONITOR) --map $@

# ----------------------------------------------------------------------------
# Workload run with the monitor bound in
# ----------------------------------------------------------------------------
$(ACTIVITY_SIM): $(ACTIVITY_MAP) $(ACTIVITY_RTL) $(ACTIVITY_BENCH_FILES) tb/acq_tb.f
	rm -rf $(ACTIVITY_DIR)/sim
	$(SIM_VERILATE) --binary --timing -Wno-fatal -j $(THREADS) --top-module $(ACTIVITY_BENCH) \
	  $(addprefix +define+,$(ACTIVITY_DEFINES)) -Mdir $(ACTIVITY_DIR)/sim -f tb/acq_tb.f $(ACTIVITY_MONITOR) \
	  -o $(ACTIVITY_BENCH) \
	  > $(ACTIVITY_DIR)/sim_build.log 2>&1 \
	  || { tail -n 20 $(ACTIVITY_DIR)/sim_build.log; echo "activity: the simulation build failed"; exit 1; }

$(ACTIVITY_LOG): $(ACTIVITY_SIM) $(ACTIVITY_CASE)
	timeout $(ACTIVITY_TIMEOUT) $(ACTIVITY_SIM) +test=$(ACTIVITY_TEST) +period_ns=$(ACTIVITY_PERIOD) \
	  +verilator+error+limit+1000 +verilator+quiet > $@.part 2>&1 \
	  || { tail -n 20 $@.part; echo "activity: the $(ACTIVITY_TEST) run failed or ran past $(ACTIVITY_TIMEOUT) s"; exit 1; }
	mv $@.part $@

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------
activity-shares: $(ACTIVITY_LOG) scripts/activity/shares.py
	@mkdir -p $(dir $(ACTIVITY_RST))
	python3 scripts/activity/shares.py --map $(ACTIVITY_MAP) --log $(ACTIVITY_LOG) \
	  --design $(ACTIVITY_DESIGN) --test $(ACTIVITY_TEST) --period-ns $(ACTIVITY_PERIOD) \
	  --out $(ACTIVITY_RST) --registers $(ACTIVITY_DIR)/registers.tsv

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each log must fail, and with its own fault named: a register without a
# count, a count line cut short, and a run without its verdict. A monitor
# that names a register the design lacks must not build.
ACTIVITY_BAD := $(ACTIVITY_DIR)/bad

activity-shares-bad: $(ACTIVITY_LOG) scripts/activity/shares.py
	@mkdir -p $(ACTIVITY_BAD)
	@awk '/^ACTIVITY signal\// && !done { done = 1; next } { print }' $(ACTIVITY_LOG) > $(ACTIVITY_BAD)/missing.log
	@awk '/^ACTIVITY group\// && !done { sub(/ [0-9]+$$/, " "); done = 1 } { print }' $(ACTIVITY_LOG) > $(ACTIVITY_BAD)/cut.log
	@grep -v '^BENCH PASS$$' $(ACTIVITY_LOG) > $(ACTIVITY_BAD)/verdict.log
	@for case in "missing.log:no count for register" "cut.log:cannot parse" "verdict.log:one BENCH PASS expected"; do \
	  log=$(ACTIVITY_BAD)/$${case%%:*}; fault=$${case#*:}; \
	  if output=$$(python3 scripts/activity/shares.py --map $(ACTIVITY_MAP) --log $$log \
	       --design $(ACTIVITY_DESIGN) --test $(ACTIVITY_TEST) --period-ns $(ACTIVITY_PERIOD) \
	       --out $(ACTIVITY_BAD)/shares.rst 2>&1); then \
	    echo "shares.py passed $$log"; exit 1; fi; \
	  grep -qF "$$fault" <<< "$$output" \
	    || { echo "$$output"; echo "shares.py failed on $$log without naming: $$fault"; exit 1; }; \
	  echo "shares.py bad case: $$output"; \
	done
	@sed '0,/u_search_ctrl\.start_copy/s//u_search_ctrl.start_copy_missing/' $(ACTIVITY_MONITOR) \
	  > $(ACTIVITY_BAD)/missing_monitor.sv
	@rm -rf $(ACTIVITY_BAD)/sim
	@if $(SIM_VERILATE) --binary --timing -Wno-fatal --top-module $(ACTIVITY_BENCH) \
	     $(addprefix +define+,$(ACTIVITY_DEFINES)) -Mdir $(ACTIVITY_BAD)/sim \
	     -f tb/acq_tb.f $(ACTIVITY_BAD)/missing_monitor.sv -o $(ACTIVITY_BENCH) > $(ACTIVITY_BAD)/sim_build.log 2>&1; then \
	  echo "the monitor built with a register that the design lacks"; exit 1; fi
	@grep -q "start_copy_missing" $(ACTIVITY_BAD)/sim_build.log \
	  || { tail -n 5 $(ACTIVITY_BAD)/sim_build.log; echo "the monitor build failed without naming the register"; exit 1; }
	@echo "monitor bad case: $$(grep -m 1 start_copy_missing $(ACTIVITY_BAD)/sim_build.log)"
	@echo "activity: bad cases failed as expected"
