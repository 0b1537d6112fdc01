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

# Wiring and spares of the lock miss change on the base, against its start,
# for runs/lock_misses.png
$(MISSES_DIR)/base/misses.png: $(MISSES_DIR)/base/6_final.def $(FLOW_DIR)/6_final.def scripts/draw_misses.py
	python3 scripts/draw_misses.py --def $(MISSES_DIR)/base/6_final.def --start $(FLOW_DIR)/6_final.def \
	  $(foreach macro,$(MACROS),--lef $(VIEW_DIR)/$(macro).lef) --scale 0.8 --out $@

.PHONY: misses-picture
misses-picture: $(MISSES_DIR)/base/misses.png

# New cells and wiring of the all-layer change on the base, for
# runs/lock_misses_all.png
$(MISSES_ALL_DIR)/base/misses_all.png: $(MISSES_ALL_DIR)/base/6_final.def $(FLOW_DIR)/6_final.def scripts/draw_misses.py
	python3 scripts/draw_misses.py --cells --def $(MISSES_ALL_DIR)/base/6_final.def --start $(FLOW_DIR)/6_final.def \
	  $(foreach macro,$(MACROS),--lef $(VIEW_DIR)/$(macro).lef) --scale 0.8 --out $@

.PHONY: misses-all-picture
misses-all-picture: $(MISSES_ALL_DIR)/base/misses_all.png

# ============================================================================
# Spare cells
# ============================================================================
# The list and the table by kind and region of the specification, after a
# check of every island's kit, ties, clock and chain. spare-list writes them
# under build and fails on any difference from the committed copies, which
# only spare-list-update writes.
SPARE_LIST      := $(PYTHON) scripts/spare_list.py --settings $(FLOW_SETTINGS)
SPARE_BUILD     ?= build/spares
SPARE_FILES     := spares.csv spares_by_region.rst
SPARE_BAD_DIR   ?= build/checks/spares_bad
SPARE_CASES     := tests/cases/spares

# Run named in the committed copies. Change it with the layout of record
# and run spare-list-update.
SPARE_RUN       := run R
SPARE_CASE_RUN  := the spare test case

spare_write = $(SPARE_LIST) --def $(FLOW_DIR)/6_final.def --chains $(FLOW_DIR)/reports/scan_chains.rpt \
  --run "$(SPARE_RUN)" --list $(1)/spares.csv --table $(1)/spares_by_region.rst

# A missing file makes diff exit with 2, which fails like a difference.
spare_compare = diff -u $(1) $(2) > $(3) \
  || { cat $(3); echo "spare_list: $(2) differs from the committed $(1)"; exit 1; }

.PHONY: spare-list spare-list-update spare-list-bad
spare-list: scripts/spare_list.py
	@mkdir -p $(SPARE_BUILD)
	$(call spare_write,$(SPARE_BUILD))
	@for file in $(SPARE_FILES); do \
	  $(call spare_compare,$(PIN_TABLE_DIR)/$$file,$(SPARE_BUILD)/$$file,$(SPARE_BUILD)/$$file.diff); \
	done
	@echo "spare_list: $(SPARE_FILES) equal the committed copies in $(PIN_TABLE_DIR)"

spare-list-update: scripts/spare_list.py
	@mkdir -p $(SPARE_BUILD)
	$(call spare_write,$(SPARE_BUILD))
	cp $(addprefix $(SPARE_BUILD)/,$(SPARE_FILES)) $(PIN_TABLE_DIR)/

# The placed DEF before the clock tree, with one gate taken out of an
# island: the island's kit and every spare flop's clock must be named. The
# table of the small start DEF against a copy with its nand2_1 row changed:
# the comparison must fail on that row alone.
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
	@$(SPARE_LIST) --settings $(SPARE_CASES)/settings.tcl --def $(SPARE_CASES)/start.def \
	    --chains $(SPARE_CASES)/chains.rpt --run "$(SPARE_CASE_RUN)" \
	    --table $(SPARE_BAD_DIR)/spares_by_region.rst > $(SPARE_BAD_DIR)/case.log 2>&1 \
	  || { cat $(SPARE_BAD_DIR)/case.log; echo "spare_list failed on the small start DEF"; exit 1; }
	@committed=$(SPARE_CASES)/changed_by_region.rst; built=$(SPARE_BAD_DIR)/spares_by_region.rst; \
	diff=$(SPARE_BAD_DIR)/compare.diff; \
	if output=$$($(call spare_compare,$$committed,$$built,$$diff) 2>&1); then \
	  echo "the comparison passed a committed table with a changed row"; exit 1; fi; \
	test "$$(grep -c '^-nand2_1 ' $$diff) $$(grep -c '^+nand2_1 ' $$diff) $$(grep -c '^[-+][^-+]' $$diff)" = "1 1 2" \
	  || { echo "$$output"; echo "the comparison failed, but not on the nand2_1 row alone"; exit 1; }; \
	echo "spare_list bad case: committed row '$$(grep '^-nand2_1 ' $$diff | cut -c2-)'" \
	  "against built '$$(grep '^+nand2_1 ' $$diff | cut -c2-)'"
	@echo "spare_list: bad cases failed as expected"

# ============================================================================
# Spare use
# ============================================================================
# Used and free spares of a revision after a metal-only change, checked
# against the final DEF that the change started from.
SPARE_LAYOUT    ?= $(FLOW_DIR)
SPARE_START     ?= $(SPARE_LAYOUT)
SPARE_OUT       ?= $(SPARE_BUILD)/use
SPARE_CASE_DIR  ?= build/checks/spares_use
SPARE_CASE_USED := spare_west_0_nand2_1_0 spare_west_0_sdfrtp_1_0
SPARE_CASE_LIST := $(SPARE_LIST) --settings $(SPARE_CASES)/settings.tcl --start $(SPARE_CASES)/start.def

.PHONY: spare-use spare-use-case spare-use-bad
spare-use: scripts/spare_list.py
	@mkdir -p $(SPARE_OUT)
	$(SPARE_LIST) --def $(SPARE_LAYOUT)/6_final.def --start $(SPARE_START)/6_final.def \
	  --use-list $(SPARE_OUT)/spares_use.csv --use-table $(SPARE_OUT)/spares_use.rst | tee $(SPARE_OUT)/spares_use.log

# The small change must pass with its nand gate and first spare flop used
# and every other spare free.
spare-use-case: scripts/spare_list.py
	@mkdir -p $(SPARE_CASE_DIR)
	@$(SPARE_CASE_LIST) --def $(SPARE_CASES)/used.def --use-list $(SPARE_CASE_DIR)/spares_use.csv \
	    --use-table $(SPARE_CASE_DIR)/spares_use.rst > $(SPARE_CASE_DIR)/used.log 2>&1 \
	  || { cat $(SPARE_CASE_DIR)/used.log; echo "spare_list failed on the small change"; exit 1; }
	@used=$$(awk -F, '$$4 == "used" { print $$1 }' $(SPARE_CASE_DIR)/spares_use.csv | paste -sd ' '); \
	  test "$$used" = "$(SPARE_CASE_USED)" \
	  || { cat $(SPARE_CASE_DIR)/used.log; echo "spare_list found used: $$used"; exit 1; }; \
	  echo "spare_list used case: $$used used, $$(grep -c ',free,' $(SPARE_CASE_DIR)/spares_use.csv) free"

# The bad change must fail on each planted fault and on nothing else, and a
# start DEF that does not exist must stop the check.
spare-use-bad: scripts/spare_list.py
	@mkdir -p $(SPARE_CASE_DIR)
	@if $(SPARE_CASE_LIST) --def $(SPARE_CASES)/bad.def --use-list $(SPARE_CASE_DIR)/bad.csv \
	    > $(SPARE_CASE_DIR)/bad.log 2>&1; then \
	  echo "spare_list passed the bad change"; exit 1; fi
	@grep -v '^#' $(SPARE_CASES)/expected_faults.txt | while read -r line; do \
	  grep -qxF "FAULT $$line" $(SPARE_CASE_DIR)/bad.log || { cat $(SPARE_CASE_DIR)/bad.log; \
	    echo "spare_list missed: $$line"; exit 1; }; done
	@expected=$$(grep -vc '^#' $(SPARE_CASES)/expected_faults.txt); \
	  test "$$(grep -c '^FAULT' $(SPARE_CASE_DIR)/bad.log)" -eq "$$expected" \
	  || { cat $(SPARE_CASE_DIR)/bad.log; echo "spare_list: $$expected faults planted, others reported"; exit 1; }
	@test ! -e $(SPARE_CASE_DIR)/bad.csv || { echo "spare_list wrote a list of the bad change"; exit 1; }
	@grep '^FAULT' $(SPARE_CASE_DIR)/bad.log | sed 's/^FAULT /spare_list bad case: /'
	@if $(SPARE_LIST) --settings $(SPARE_CASES)/settings.tcl --def $(SPARE_CASES)/used.def \
	    --start $(SPARE_CASE_DIR)/absent/6_final.def > $(SPARE_CASE_DIR)/absent.log 2>&1; then \
	  echo "spare_list passed without a start DEF"; exit 1; fi
	@grep -q "^spare_list: cannot read the inputs: .*absent/6_final.def" $(SPARE_CASE_DIR)/absent.log \
	  || { cat $(SPARE_CASE_DIR)/absent.log; echo "spare_list failed without naming the missing start DEF"; exit 1; }; \
	  sed 's/^spare_list: /spare_list bad case: /' $(SPARE_CASE_DIR)/absent.log
	@echo "spare_list: use bad cases failed as expected"
