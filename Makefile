# ============================================================================
# Makefile : views, synthesis, equivalence, layout and sign-off of acq
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

include tools/tools.mk

CONFIG      := signoff/acq.toml
ECO_CONFIG  := signoff/acq_eco.toml
SIGNOFF     := signoff
SIGNOFF_J   := -j $(THREADS)
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

# The design file of the grade; its defines reach synthesis, equivalence
# and the simulators
DESIGN_FILE ?= design.json
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("defines") or []))')
export RTL_DEFINES
SDC_FILES   := $(wildcard constraints/*.sdc)
LANES       ?= -

# ============================================================================
# Run-time macro views
# ============================================================================
VIEW_DIR    := build/views
VIEW_STAMP  := $(VIEW_DIR)/.done

.PHONY: views
views: $(VIEW_STAMP)

$(VIEW_STAMP): scripts/make_macro_views.py
	python3 scripts/make_macro_views.py --out $(VIEW_DIR)
	touch $@

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_DIR   := build/synth
NETLIST     := $(SYNTH_DIR)/acq.v

.PHONY: synth synth-units
synth: $(NETLIST) $(SYNTH_DIR)/units/cells_by_unit.txt

$(NETLIST): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(DESIGN_FILE) $(VIEW_STAMP)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(LANES) flat $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Cell count by unit, from a second build with the units kept apart. The
# flat netlist above is the one that the layout uses.
synth-units: $(SYNTH_DIR)/units/cells_by_unit.txt

$(SYNTH_DIR)/units/cells_by_unit.txt: $(NETLIST)
	mkdir -p $(SYNTH_DIR)/units
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR)/units $(LANES) units $(RTL_FILES) > $(SYNTH_DIR)/units/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }
	cat $@

# ============================================================================
# Equivalence
# ============================================================================
# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_DIR     ?= build/equiv
MACRO_LIBS    := sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60_flow.lib sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60_flow.lib

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/acq.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(addprefix $(VIEW_DIR)/,$(MACRO_LIBS)) $(EQUIV_DIR)/in/
	$(SYNTH_REF) --top acq --lib $(SYNTH_LIB) $(addprefix --lib $(EQUIV_DIR)/in/,$(MACRO_LIBS)) \
	  $(SYNTH_REF_DEFINES) --findings $(EQUIV_DIR)/in/acq_ref.findings -o $(EQUIV_DIR)/in/acq_ref.v $(RTL_FILES)
	sed -e 's#@CELL_LIB@#$(SYNTH_LIB)#' -e 's#@WALL_S@#$(EQUIV_WALL_S)#' -e 's#@THREADS@#$(THREADS)#' \
	  $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml 2>&1 | tee equiv.out

# ============================================================================
# Layout
# ============================================================================
# flow/flow.mk holds the floorplan, placement and later stages. CI takes the
# layout through global placement and scan stitching (stage 4_scan).
SCAN_DEF     := build/flow/4_scan.def
SCAN_NETLIST := build/flow/4_scan.v
FINAL_GDS    := build/flow/6_final.gds

include flow/flow.mk
include eco/eco.mk eco/misses.mk eco/misses_checks.mk eco/misses_all.mk eco/misses_all_checks.mk

# The 90 MHz grade and its ECO revision, in a make of their own
include fast.mk
include tests/power/power.mk

# Scan flush and unknown-output simulations of the netlists.
include scripts/checks.mk
include formal/formal.mk

# Pin tables of the integration notes
include scripts/docs.mk

# Hand-off checks
include scripts/handoff.mk scripts/abstract.mk scripts/ir.mk scripts/liberty.mk
include scripts/power.mk

# Metal-only change of a GDS against its start
include scripts/gds_compare.mk

# Paths of run R against the 90 MHz grade's budgets
include scripts/budget.mk
include scripts/activity/activity.mk

# ============================================================================
# Testbench and model
# ============================================================================
.PHONY: bench model-test
bench:
	scripts/run_bench.sh

model-test:
	python3 -m pytest model/

# ============================================================================
# Sign-off
# ============================================================================
# The checks that need only the sources.
CI_CHECKS   ?= lock,design,bench,coverage,mutants

.PHONY: signoff signoff-early signoff-design
# Every level is judged, three side by side, and its verdict kept, so that a
# failed level stops neither the others nor the own checks: the target
# fails at its end instead. The metal-only lock miss levels stay open on
# the electrical check.
MISSES_CONFIG        := signoff/acq_misses.toml
ECO_MISSES_CONFIG    := signoff/acq_eco_misses.toml
SIGNOFF_LEVELS       := acq acq_eco acq_misses acq_eco_misses acq_misses_all acq_eco_misses_all \
                        acq_fast acq_fast_eco
SIGNOFF_SIDE_BY_SIDE ?= 3
SIGNOFF_LEVEL_J      ?= -j 5
SIGNOFF_STATUS       := build/signoff_status

signoff: $(VIEW_STAMP) $(NETLIST) $(FINAL_GDS) $(ECO_DIR)/6_final.gds \
    $(MISSES_NETLIST) $(MISSES_DIR)/base/6_final.gds $(MISSES_DIR)/eco/6_final.gds \
    $(MISSES_ALL_DIR)/base/6_final.gds $(MISSES_ALL_DIR)/eco/6_final.gds fast-layouts
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -j $(SIGNOFF_SIDE_BY_SIDE) $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
	for level in $(SIGNOFF_LEVELS); do cat $(SIGNOFF_STATUS)/$$level.log; done
	status=0; \
	$(MAKE) checks-bad checks scan-shift-routed clock-report clock-report-bad handoff eco-handoff || status=1; \
	$(MAKE) eco-clock clock-compare-bad || status=1; \
	$(MAKE) spare-list-bad spare-list spare-use-bad spare-use-case gds-compare-bad || status=1; \
	$(MAKE) handoff-timing-bad handoff-timing eco-handoff-timing || status=1; \
	$(MAKE) abstract-check-bad abstract-check eco-abstract-check || status=1; \
	$(MAKE) liberty-check-bad liberty-check eco-liberty-check || status=1; \
	$(MAKE) ir-feed-bad ir-feed || status=1; \
	$(MAKE) ir-feed IR_LAYOUT=$(ECO_DIR) IR_POWER=build/signoff/acq_eco/power/instances.tsv \
	  IR_CONFIG=$(ECO_CONFIG) IR_OUT=build/ir_eco || status=1; \
	$(MAKE) misses-start-check-bad misses-start-check misses-checks || status=1; \
	$(MAKE) ir-feed IR_LAYOUT=$(MISSES_DIR)/base IR_POWER=build/signoff/acq_misses/power/instances.tsv \
	  IR_CONFIG=$(MISSES_CONFIG) IR_OUT=build/ir_misses || status=1; \
	$(MAKE) ir-feed IR_LAYOUT=$(MISSES_DIR)/eco IR_POWER=build/signoff/acq_eco_misses/power/instances.tsv \
	  IR_CONFIG=$(ECO_MISSES_CONFIG) IR_OUT=build/ir_eco_misses || status=1; \
	$(MAKE) misses-all-checks || status=1; \
	$(MAKE) ir-feed IR_LAYOUT=$(MISSES_ALL_DIR)/base IR_POWER=build/signoff/acq_misses_all/power/instances.tsv \
	  IR_CONFIG=signoff/acq_misses_all.toml IR_OUT=build/ir_misses_all || status=1; \
	$(MAKE) ir-feed IR_LAYOUT=$(MISSES_ALL_DIR)/eco IR_POWER=build/signoff/acq_eco_misses_all/power/instances.tsv \
	  IR_CONFIG=signoff/acq_eco_misses_all.toml IR_OUT=build/ir_eco_misses_all || status=1; \
	$(MAKE) fast-checks fast-scan-shift-routed fast-clock-report fast-handoff fast-eco-handoff || status=1; \
	$(MAKE) fast-eco-clock fast-check-floorplan fast-spare-list fast-pin-compare-bad fast-pin-compare || status=1; \
	$(MAKE) fast-bench fast-bench-bad || status=1; \
	$(MAKE) fast-power-activity fast-power-activity-bad fast-power-checks-bad || status=1; \
	$(MAKE) fast-xcheck-power fast-xcheck-power-bad || status=1; \
	$(MAKE) fast-handoff-timing fast-eco-handoff-timing fast-abstract-check fast-eco-abstract-check || status=1; \
	$(MAKE) fast-liberty-check fast-eco-liberty-check fast-ir-feed fast-ir-feed-eco || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff $$level: $$(tail -n 1 $(SIGNOFF_STATUS)/$$level.log), exit $$(cat $(SIGNOFF_STATUS)/$$level.status)"; \
	  test "$$(cat $(SIGNOFF_STATUS)/$$level.status)" = 0 || status=1; \
	done; \
	exit $$status

# One level's run, its log and its exit status
signoff-level-%:
	status=0; $(SIGNOFF) run signoff/$*.toml $(SIGNOFF_LEVEL_J) $(SIGNOFF_FLAGS) > $(SIGNOFF_STATUS)/$*.log 2>&1 || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/$*.status; \
	echo "signoff $*: $$(tail -n 1 $(SIGNOFF_STATUS)/$*.log)"

SIGNOFF_DESIGN_OUT    ?= build/signoff-design
SIGNOFF_EARLY_OUT     ?= build/signoff-early
SIGNOFF_EARLY_ECO_OUT ?= build/signoff-early-eco

signoff-design: $(VIEW_STAMP)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_J) --only $(CI_CHECKS) --out $(SIGNOFF_DESIGN_OUT)

# The early sign-off of the base and, on the same placed and stitched DEF,
# of the ECO revision, whose netlist differs from the base's by buffers and
# sizes alone and whose functional constraints set their own port budgets.
.PHONY: signoff-early-eco
signoff-early: $(VIEW_STAMP)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_J) --early $(SCAN_DEF) --out $(SIGNOFF_EARLY_OUT)

signoff-early-eco: $(VIEW_STAMP)
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_J) --early $(SCAN_DEF) --out $(SIGNOFF_EARLY_ECO_OUT)

# ============================================================================
# Continuous integration
# ============================================================================
# Four chains side by side, which share only the macro views and the
# lock miss sources, so those are made first. Each grade's sources get
# the sign-off of the sources (lock, design, bench, coverage, mutants),
# the 90 MHz grade's with its access-gated SRAM clocks. Every level gets
# an early sign-off: both grades' revisions on the DEF that CI places and
# stitches, the four lock miss levels, which CI does not place, on their
# synthesized netlist.
.PHONY: ci ci-design ci-misses ci-base ci-fast
ci:
	$(MAKE) $(VIEW_STAMP) $(MISSES_STAMP)
	$(MAKE) -j4 --output-sync=target ci-design ci-misses ci-base ci-fast

ci-design:
	$(MAKE) signoff-design
	$(MAKE) model-test

ci-misses:
	$(MAKE) signoff-design-misses misses-model-test

ci-base:
	$(MAKE) scan
	$(MAKE) equiv EQUIV_NETLIST=$(SCAN_NETLIST)
	$(MAKE) signoff-early signoff-early-eco
	$(MAKE) check-floorplan-bad check-floorplan clock-compare-bad pin-table-bad sram-slew-bad
	$(MAKE) spare-list-bad spare-use-bad spare-use-case abstract-check-bad handoff-timing-bad
	$(MAKE) signoff-early-misses

ci-fast:
	$(MAKE) fast-scan
	$(MAKE) fast-equiv EQUIV_NETLIST=$(FAST_BUILD)/flow/4_scan.v
	$(MAKE) fast-check-floorplan fast-signoff-early fast-signoff-early-eco fast-pin-compare-bad
	$(MAKE) fast-bench fast-bench-bad
	$(MAKE) fast-power-activity fast-power-activity-bad
	$(MAKE) fast-signoff-design
