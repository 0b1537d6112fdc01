# ============================================================================
# docs.mk : generated pin tables of the integration notes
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
