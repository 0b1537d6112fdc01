# ============================================================================
# power.mk : sign-off power by unit and class
# ============================================================================
# Included by the top Makefile. No rule here starts a layout or sign-off
# run, so the table is taken from the files of a finished power check.

POWER_FILE       ?= build/signoff/acq/power/instances.tsv
POWER_ACTIVITY   ?= $(patsubst %/power/instances.tsv,%/activity/activity.tcl,$(POWER_FILE))
POWER_REPORT     ?= $(patsubst %/power/instances.tsv,%/report.json,$(POWER_FILE))
POWER_CONFIG     ?= $(CONFIG)
POWER_NETLIST    ?= $(FLOW_DIR)/6_final.v
POWER_SCRATCH    ?= $(patsubst %/flow,%/power_units,$(FLOW_DIR))
POWER_OUT        ?= $(POWER_SCRATCH)/power_units.rst
POWER_RUN        ?=
POWER_TARGET     ?= power-units
POWER_CELL_LIB   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_MACRO_LIBS := $(VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_tt_025C_1v80.lib \
                    $(VIEW_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib
POWER_BAD_CASES  := tests/cases/power_units
PYTHON           ?= python3

POWER_UNITS = $(PYTHON) scripts/power_units.py --activity $(POWER_ACTIVITY) --report $(POWER_REPORT) \
              --config $(POWER_CONFIG) --netlist $(POWER_NETLIST) --cell-liberty $(POWER_CELL_LIB) \
              --macro-liberty $(POWER_MACRO_LIBS)

# ============================================================================
# Table
# ============================================================================
# POWER_RUN names the layout run in the table, so it has no default.
.PHONY: power-units power-units-bad fast-power-units
power-units: scripts/power_units.py
	@test -n "$(POWER_RUN)" || { echo "power.mk: POWER_RUN must name the run of $(POWER_FILE)"; exit 1; }
	@mkdir -p $(POWER_SCRATCH) $(dir $(POWER_OUT))
	@$(POWER_UNITS) --power $(POWER_FILE) --run "$(POWER_RUN)" --target $(POWER_TARGET) \
	  --placements $(POWER_SCRATCH)/placements.tsv --out $(POWER_OUT)
	@cat $(POWER_OUT)

# Run U of the 90 MHz grade
FAST_POWER_SIGNOFF := build/signoff/acq_fast_u

fast-power-units:
	$(MAKE) $(FAST_VARS) power-units POWER_FILE=$(FAST_POWER_SIGNOFF)/power/instances.tsv \
	  POWER_ACTIVITY=$(FAST_POWER_SIGNOFF)/activity/activity.tcl \
	  POWER_OUT=doc/generated/fast/power_units_u.rst \
	  'POWER_RUN=run U' POWER_TARGET=fast-power-units

# Run X, the grade's layout with access-gated macro clocks, from the
# sign-off of acq_fast
.PHONY: fast-power-units-x
fast-power-units-x:
	$(MAKE) $(FAST_VARS) power-units POWER_FILE=build/signoff/acq_fast/power/instances.tsv \
	  POWER_ACTIVITY=build/signoff/acq_fast/activity/activity.tcl \
	  POWER_OUT=doc/generated/fast/power_units_x.rst \
	  'POWER_RUN=run X' POWER_TARGET=fast-power-units-x

# ============================================================================
# Bad cases
# ============================================================================
# Real lines of run U's power file with one fault each: an instance that no
# unit holds, and a line cut short. Each must fail and name its fault. The
# good lines are macros, which every layout of the design has.
power-units-bad: scripts/power_units.py
	@mkdir -p $(POWER_SCRATCH)
	@for case in "unplaced.tsv:u_debug.count_q[0]\$$_DFF_PP0_: the netlist has no such instance" \
	             "unparsable.tsv:line 4: g_bank[1].bank_a.u_sram"; do \
	  file=$(POWER_BAD_CASES)/$${case%%:*}; fault=$${case#*:}; \
	  if output=$$($(POWER_UNITS) --power $$file --run "bad case" --out $(POWER_SCRATCH)/bad.rst 2>&1); then \
	    echo "$$output"; echo "power_units passed $$file"; exit 1; fi; \
	  grep -qF -- "$$fault" <<< "$$output" \
	    || { echo "$$output"; echo "power_units failed on $$file without naming: $$fault"; exit 1; }; \
	  echo "power_units bad case $$file: $$(grep -F -- "$$fault" <<< "$$output" | sed 's/^ *//')"; \
	done
	@echo "power_units: bad cases failed as expected"
