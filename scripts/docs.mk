# ============================================================================
# docs.mk : generated tables of the documents
# ============================================================================

PYTHON         ?= python3
PIN_TABLE      := $(PYTHON) scripts/pin_table.py
PIN_TABLE_DIR  := doc/generated
PIN_TABLE_BAD  := tests/cases/pins_bad

# ============================================================================
# Pin tables
# ============================================================================
# No rule here makes the DEFs, so the tables come from the layouts as they
# stand and never start a layout run.
.PHONY: pin-tables pin-table-bad
pin-tables: $(PIN_TABLE_DIR)/pins_base.rst $(PIN_TABLE_DIR)/pins_eco.rst

$(PIN_TABLE_DIR)/pins_base.rst: $(FLOW_DIR)/6_final.def scripts/pin_table.py
	@mkdir -p $(@D)
	$(PIN_TABLE) --def $< --title "base revision" --out $@

$(PIN_TABLE_DIR)/pins_eco.rst: $(ECO_DIR)/6_final.def scripts/pin_table.py
	@mkdir -p $(@D)
	$(PIN_TABLE) --def $< --title "ECO revision" --out $@

# ============================================================================
# Bad cases
# ============================================================================
# Each DEF must fail, and with its own fault named.
pin-table-bad: scripts/pin_table.py
	@for case in "no_pins.def:no PINS section" "bad_line.def:cannot parse '+ POLYGON'"; do \
	  file=$(PIN_TABLE_BAD)/$${case%%:*}; fault=$${case#*:}; \
	  if output=$$($(PIN_TABLE) --def $$file --title "bad case" --out - 2>&1); then \
	    echo "pin_table passed $$file"; exit 1; fi; \
	  grep -qF "$$fault" <<< "$$output" \
	    || { echo "$$output"; echo "pin_table failed on $$file without naming: $$fault"; exit 1; }; \
	  echo "pin_table bad case: $$output"; \
	done
	@echo "pin_table: bad cases failed as expected"

# ============================================================================
# SRAM pin slew
# ============================================================================
# One session for each corner, then the tables of the integration notes
SRAM_SLEW_DIR := build/sram_slew

.PHONY: sram-slew sram-slew-bad
sram-slew: $(FLOW_DIR)/6_final.odb scripts/sram_pin_slew.tcl scripts/sram_pin_slew.py
	@mkdir -p $(SRAM_SLEW_DIR)
	@for corner in slow typical fast; do \
	  SLEW_CORNER=$$corner SLEW_REPORT=$(SRAM_SLEW_DIR)/$$corner.rpt \
	    $(OPENROAD) -no_splash -exit -threads 2 scripts/sram_pin_slew.tcl > $(SRAM_SLEW_DIR)/$$corner.log 2>&1 \
	    || { tail -n 20 $(SRAM_SLEW_DIR)/$$corner.log; exit 1; }; \
	done
	python3 scripts/sram_pin_slew.py --reports $(SRAM_SLEW_DIR)

# A report set with one macro's pins and two corners missing must fail on
# each of the three faults.
sram-slew-bad: scripts/sram_pin_slew.py
	@if output=$$(python3 scripts/sram_pin_slew.py --reports tests/cases/sram_slew_bad 2>&1); then \
	  echo "sram_pin_slew passed the bad case"; exit 1; fi; \
	while read -r line; do \
	  grep -qF "$${line:0:60}" <<< "$$output" || { echo "$$output"; echo "missing: $$line"; exit 1; }; \
	done < tests/cases/sram_slew_bad/expected_faults.txt
	@echo "sram_pin_slew: bad case failed as expected"

# ============================================================================
# Congestion picture
# ============================================================================
# Global-route overflow of the last routing pass over the macros and the
# unit regions, for runs/congestion.png
$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/6_2_route_global.odb scripts/draw_congestion.py
	python3 scripts/draw_congestion.py --def $(FLOW_DIR)/6_2_route_global.def \
	  $(foreach macro,$(MACROS),--lef $(VIEW_DIR)/$(macro).lef) \
	  --regions $(FLOW_DIR)/reports/regions.rpt --congestion $(FLOW_DIR)/reports/congestion.rpt --out $@

.PHONY: congestion-picture
congestion-picture: $(FLOW_DIR)/congestion.png

# ============================================================================
# Spare cells
# ============================================================================
# The list and the table by kind and region of the specification, after a
# check of every island's kit, ties, clock and chain
SPARE_LIST    := $(PYTHON) scripts/spare_list.py
SPARE_RUN     ?= the layout in $(FLOW_DIR)
SPARE_BAD_DIR := build/checks/spares_bad

.PHONY: spare-list spare-list-bad
spare-list: scripts/spare_list.py
	$(SPARE_LIST) --def $(FLOW_DIR)/6_final.def --chains $(FLOW_DIR)/reports/scan_chains.rpt \
	  --run "$(SPARE_RUN)" --list $(PIN_TABLE_DIR)/spares.csv --table $(PIN_TABLE_DIR)/spares_by_region.rst

# The placed DEF before the clock tree, with one gate taken out of an
# island: the island's kit and every spare flop's clock must be named.
spare-list-bad: scripts/spare_list.py
	@mkdir -p $(SPARE_BAD_DIR)
	@sed '/^ *- spare_west_0_nand2_1_0 /d' $(FLOW_DIR)/4_scan.def > $(SPARE_BAD_DIR)/bad.def
	@if $(SPARE_LIST) --def $(SPARE_BAD_DIR)/bad.def --chains $(FLOW_DIR)/reports/scan_chains.rpt \
	    --run "bad case" > $(SPARE_BAD_DIR)/bad.log 2>&1; then \
	  echo "spare_list passed the bad case"; exit 1; fi
	@grep -q "^FAULT spare_west_0: kit differs, missing {'sky130_fd_sc_hd__nand2_1': 1}" $(SPARE_BAD_DIR)/bad.log \
	  || { tail -n 5 $(SPARE_BAD_DIR)/bad.log; echo "spare_list missed the missing gate"; exit 1; }
	@flops=$$(grep -c "/CLK: on core_clk, not on a leaf of the clock tree" $(SPARE_BAD_DIR)/bad.log); \
	  test "$$flops" -gt 0 || { tail -n 5 $(SPARE_BAD_DIR)/bad.log; echo "spare_list missed the unclocked flops"; exit 1; }; \
	  echo "spare_list bad case: missing gate and $$flops flops on the clock port named"
	@echo "spare_list: bad case failed as expected"
