# ============================================================================
# misses.mk : lock miss change, patched sources and metal-only layouts
# ============================================================================
# Included by the top Makefile after eco/eco.mk. The release 1.1 sources,
# flow scripts and databases stay as they are. The change's RTL, model and
# testbench are patches that are applied here to a copy of the sources.

MISSES_DIR      := build/misses
MISSES_SRC      := $(MISSES_DIR)/src
MISSES_PATCHES  := $(wildcard eco/misses/rtl.patch eco/misses/bench.patch)
MISSES_STAMP    := $(MISSES_SRC)/.done
MISSES_DESIGN   := $(MISSES_SRC)/design.json
MISSES_SOURCES  := $(shell git ls-files rtl tb model tests design.json 2>/dev/null)

# ============================================================================
# Patched sources
# ============================================================================
# The copy's design file names its own files, so that the sign-off of the
# new levels reads the patched RTL, testbench, model and cases.
$(MISSES_STAMP): $(MISSES_PATCHES) $(MISSES_SOURCES) scripts/copy_design.py
	rm -rf $(MISSES_SRC)
	mkdir -p $(MISSES_SRC)
	tar cf - $(MISSES_SOURCES) | tar xf - -C $(MISSES_SRC)
	for file in $(MISSES_PATCHES); do patch -s -p1 -d $(MISSES_SRC) --no-backup-if-mismatch < $$file; done
	python3 scripts/copy_design.py --design $(MISSES_SRC)/design.json --prefix $(MISSES_SRC)
	touch $@

.PHONY: misses-src
misses-src: $(MISSES_STAMP)

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The reference netlist of the new levels' equivalence check, and the cones
# from which the spare mapping is derived. The layout does not use it.
MISSES_SYNTH    := $(MISSES_DIR)/synth
MISSES_NETLIST  := $(MISSES_SYNTH)/acq.v

$(MISSES_NETLIST): $(MISSES_STAMP) $(SDC_FILES) $(SYNTH_SCRIPT) $(VIEW_STAMP)
	rm -rf $(MISSES_SYNTH)/stages
	mkdir -p $(MISSES_SYNTH)
	$(SYNTH) $(SYNTH_SCRIPT) $(MISSES_SYNTH) $(LANES) flat \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(MISSES_DESIGN)"))["files"]))') \
	  2>&1 | tee $(MISSES_SYNTH)/synth.log > /dev/null

.PHONY: misses-synth
misses-synth: $(MISSES_NETLIST)

# ============================================================================
# Metal-only layouts
# ============================================================================
# One rule set for each revision: the start database, the output folder and
# the constraints of its functional mode.
MISSES_INPUTS := eco/misses/change.tcl eco/misses/map.tcl eco/misses/settings.tcl eco/misses/finish.tcl \
                 scripts/splice_def.py scripts/antenna_check.tcl $(FLOW_SDC_ALL) $(FLOW_CORNERS) $(FLOW_COMMON)

# $(1) revision folder name, $(2) start folder, $(3) functional SDC
define misses_layout
$(MISSES_DIR)/$(1)/6_0_routed.def: $(2)/6_final.odb $(MISSES_INPUTS)
	@mkdir -p $(MISSES_DIR)/$(1)/logs
	@echo "misses $(1): change and route"
	@MISSES_START=$(2) MISSES_OUT=$(MISSES_DIR)/$(1) MISSES_SDC=$(3) \
	  $(PNR) $(PNR_FLAGS) eco/misses/change.tcl > $(MISSES_DIR)/$(1)/logs/change.log 2>&1 \
	  || { grep "^misses: " $(MISSES_DIR)/$(1)/logs/change.log; tail -n 20 $(MISSES_DIR)/$(1)/logs/change.log; \
	       echo "misses $(1): failed, see $(MISSES_DIR)/$(1)/logs/change.log"; rm -f $$@; exit 1; }
	@grep "^misses: " $(MISSES_DIR)/$(1)/logs/change.log | grep -v "placement round"

$(MISSES_DIR)/$(1)/6_final.odb: $(MISSES_DIR)/$(1)/6_0_routed.def
	@echo "misses $(1): splice, database and parasitics"
	@$(PYTHON) scripts/splice_def.py --patched $(MISSES_DIR)/$(1)/6_0_patched.def --routed $$< \
	  --nets $(MISSES_DIR)/$(1)/reports/nets_changed.txt --out $(MISSES_DIR)/$(1)/6_final.def
	@MISSES_START=$(2) MISSES_OUT=$(MISSES_DIR)/$(1) MISSES_SDC=$(3) \
	  $(PNR) $(PNR_FLAGS) eco/misses/finish.tcl > $(MISSES_DIR)/$(1)/logs/finish.log 2>&1 \
	  || { tail -n 20 $(MISSES_DIR)/$(1)/logs/finish.log; rm -f $$@; exit 1; }
	@for corner in slow typical fast; do test -s $(MISSES_DIR)/$(1)/6_final_$$$$corner.spef \
	  || { echo "misses $(1): 6_final_$$$$corner.spef not written"; rm -f $$@; exit 1; }; done
	@grep "^misses_final: setup" $(MISSES_DIR)/$(1)/logs/finish.log
	@ANTENNA_DEF=$(MISSES_DIR)/$(1)/6_final.def ANTENNA_REPORT=$(MISSES_DIR)/$(1)/reports/antenna.rpt \
	  $(OPENROAD) -no_init -exit scripts/antenna_check.tcl > $(MISSES_DIR)/$(1)/logs/antenna.log 2>&1 \
	  || { tail -n 5 $(MISSES_DIR)/$(1)/logs/antenna.log; rm -f $$@; exit 1; }
	@grep -q "^antenna_check: 0 nets in violation" $(MISSES_DIR)/$(1)/logs/antenna.log \
	  || { grep "^antenna_check" $(MISSES_DIR)/$(1)/logs/antenna.log; rm -f $$@; exit 1; }

$(MISSES_DIR)/$(1)/6_final.gds: $(MISSES_DIR)/$(1)/6_final.odb scripts/merge_gds.py
	@echo "misses $(1): gds"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(MISSES_DIR)/$(1)/6_final.def --top acq \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach macro,$(MACROS),--lef $(VIEW_DIR)/$(macro).lef) \
	  --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	  $(foreach macro,$(MACROS),--gds $(SRAM_DIR)/gds/$(macro).gds) \
	  --out $$@ > $(MISSES_DIR)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(MISSES_DIR)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	@tail -n 1 $(MISSES_DIR)/$(1)/logs/gds.log
endef

$(eval $(call misses_layout,base,$(FLOW_DIR),constraints/func.sdc))
$(eval $(call misses_layout,eco,$(ECO_DIR),constraints/func_eco.sdc))

.PHONY: misses misses-gds
misses:     $(MISSES_DIR)/base/6_final.odb $(MISSES_DIR)/eco/6_final.odb
misses-gds: $(MISSES_DIR)/base/6_final.gds $(MISSES_DIR)/eco/6_final.gds

# ============================================================================
# Checks of the patched sources
# ============================================================================
# CI runs on the patched copy the same sign-off groups as on the base, and
# the patched model's tests.
.PHONY: signoff-design-misses misses-model-test
signoff-design-misses: $(MISSES_STAMP) $(VIEW_STAMP)
	$(SIGNOFF) run signoff/acq_misses.toml $(SIGNOFF_J) --only $(CI_CHECKS) --out build/signoff-design-misses

misses-model-test: $(MISSES_STAMP)
	python3 -m pytest $(MISSES_SRC)/model/

# The early sign-off of the four lock miss levels. CI does not place their
# netlist, so each runs on the patched RTL's synthesized netlist, in a
# folder of its own; no taps are judged there.
MISSES_EARLY_LEVELS := acq_misses acq_eco_misses acq_misses_all acq_eco_misses_all
MISSES_EARLY        := build/signoff-early-misses

.PHONY: signoff-early-misses
signoff-early-misses: $(MISSES_NETLIST) $(VIEW_STAMP)
	status=0; \
	for level in $(MISSES_EARLY_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_J) --early $(MISSES_NETLIST) --out $(MISSES_EARLY)/$$level \
	    || status=1; \
	done; \
	exit $$status

# ============================================================================
# Start databases
# ============================================================================
# The frozen sources must still build release 1.1's final DEFs of run R
# byte for byte, since both new levels start from them.
MISSES_START_SUMS := eco/misses/start.sha256
MISSES_START_BAD  := tests/cases/misses_start/wrong.sha256

.PHONY: misses-start-check misses-start-check-bad misses-start-update
misses-start-check: $(FLOW_DIR)/6_final.odb $(ECO_DIR)/6_final.odb
	@sha256sum --check --strict $(MISSES_START_SUMS) \
	  || { echo "misses: release 1.1's final DEFs differ from those of run R"; exit 1; }

misses-start-check-bad: $(FLOW_DIR)/6_final.odb
	@if output=$$(sha256sum --check --strict $(MISSES_START_BAD) 2>&1); then \
	  echo "misses: a wrong checksum of the start DEFs passed"; exit 1; fi; \
	grep -qx "$(FLOW_DIR)/6_final.def: FAILED" <<< "$$output" \
	  || { echo "$$output"; echo "misses: the wrong checksum failed for another reason"; exit 1; }
	@echo "misses: wrong start checksums failed as expected"

# Writes the checksums of the DEFs built now, for a new layout of record
misses-start-update: $(FLOW_DIR)/6_final.odb $(ECO_DIR)/6_final.odb
	{ echo "# generated by make misses-start-update (eco/misses.mk)"; \
	  sha256sum $(FLOW_DIR)/6_final.def $(ECO_DIR)/6_final.def; } > $(MISSES_START_SUMS)
