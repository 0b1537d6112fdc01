# ============================================================================
# misses_all.mk : all-layer lock miss change on both revisions
# ============================================================================
# Included by the top Makefile after eco/misses.mk. The patched sources and
# their synthesis are those of the metal-only change.

MISSES_ALL_DIR    := build/misses_all
MISSES_ALL_INPUTS := eco/misses_all/change.tcl eco/misses_all/settings.tcl eco/misses/map.tcl \
                     eco/misses/finish.tcl eco/misses/settings.tcl scripts/splice_def.py \
                     scripts/antenna_check.tcl $(FLOW_SDC_ALL) $(FLOW_CORNERS) $(FLOW_COMMON)
MISSES_ALL_CHAINS := $(FLOW_DIR)/reports/scan_chains.rpt

# $(1) revision folder name, $(2) start folder, $(3) functional SDC
define misses_all_layout
$(MISSES_ALL_DIR)/$(1)/6_0_routed.def: $(2)/6_final.odb $(MISSES_ALL_CHAINS) $(MISSES_ALL_INPUTS)
	@mkdir -p $(MISSES_ALL_DIR)/$(1)/logs
	@echo "misses_all $(1): new cells, placement and route"
	@MISSES_START=$(2) MISSES_OUT=$(MISSES_ALL_DIR)/$(1) MISSES_SDC=$(3) MISSES_CHAINS=$(MISSES_ALL_CHAINS) \
	  $(PNR) $(PNR_FLAGS) eco/misses_all/change.tcl > $(MISSES_ALL_DIR)/$(1)/logs/change.log 2>&1 \
	  || { grep "^misses_all: " $(MISSES_ALL_DIR)/$(1)/logs/change.log; tail -n 20 $(MISSES_ALL_DIR)/$(1)/logs/change.log; \
	       echo "misses_all $(1): failed, see $(MISSES_ALL_DIR)/$(1)/logs/change.log"; rm -f $$@; exit 1; }
	@grep "^misses_all: " $(MISSES_ALL_DIR)/$(1)/logs/change.log

$(MISSES_ALL_DIR)/$(1)/6_final.odb: $(MISSES_ALL_DIR)/$(1)/6_0_routed.def
	@echo "misses_all $(1): splice, database and parasitics"
	@$(PYTHON) scripts/splice_def.py --patched $(MISSES_ALL_DIR)/$(1)/6_0_patched.def --routed $$< \
	  --nets $(MISSES_ALL_DIR)/$(1)/reports/nets_changed.txt --out $(MISSES_ALL_DIR)/$(1)/6_final.def
	@sha256sum < $(MISSES_ALL_DIR)/$(1)/6_final.def > $(MISSES_ALL_DIR)/$(1)/reports/def_before_hold.sha256
	@MISSES_START=$(2) MISSES_OUT=$(MISSES_ALL_DIR)/$(1) MISSES_SDC=$(3) MISSES_HOLD=1 \
	  $(PNR) $(PNR_FLAGS) eco/misses/finish.tcl > $(MISSES_ALL_DIR)/$(1)/logs/finish.log 2>&1 \
	  || { tail -n 20 $(MISSES_ALL_DIR)/$(1)/logs/finish.log; rm -f $$@; exit 1; }
	@sha256sum < $(MISSES_ALL_DIR)/$(1)/6_final.def | cmp -s - $(MISSES_ALL_DIR)/$(1)/reports/def_before_hold.sha256 \
	  || { echo "misses_all $(1): the final DEF changed while the database was written"; rm -f $$@; exit 1; }
	@grep "^hold: " $(MISSES_ALL_DIR)/$(1)/logs/finish.log \
	  || { echo "misses_all $(1): no dont_touch set in the final database"; rm -f $$@; exit 1; }
	@for corner in slow typical fast; do test -s $(MISSES_ALL_DIR)/$(1)/6_final_$$$$corner.spef \
	  || { echo "misses_all $(1): 6_final_$$$$corner.spef not written"; rm -f $$@; exit 1; }; done
	@grep "^misses_final: setup" $(MISSES_ALL_DIR)/$(1)/logs/finish.log
	@ANTENNA_DEF=$(MISSES_ALL_DIR)/$(1)/6_final.def ANTENNA_REPORT=$(MISSES_ALL_DIR)/$(1)/reports/antenna.rpt \
	  $(OPENROAD) -no_init -exit scripts/antenna_check.tcl > $(MISSES_ALL_DIR)/$(1)/logs/antenna.log 2>&1 \
	  || { tail -n 5 $(MISSES_ALL_DIR)/$(1)/logs/antenna.log; rm -f $$@; exit 1; }
	@grep -q "^antenna_check: 0 nets in violation" $(MISSES_ALL_DIR)/$(1)/logs/antenna.log \
	  || { grep "^antenna_check" $(MISSES_ALL_DIR)/$(1)/logs/antenna.log; rm -f $$@; exit 1; }

$(MISSES_ALL_DIR)/$(1)/6_final.gds: $(MISSES_ALL_DIR)/$(1)/6_final.odb scripts/merge_gds.py
	@echo "misses_all $(1): gds"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(MISSES_ALL_DIR)/$(1)/6_final.def --top acq \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach macro,$(MACROS),--lef $(VIEW_DIR)/$(macro).lef) \
	  --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	  $(foreach macro,$(MACROS),--gds $(SRAM_DIR)/gds/$(macro).gds) \
	  --out $$@ > $(MISSES_ALL_DIR)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(MISSES_ALL_DIR)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	@tail -n 1 $(MISSES_ALL_DIR)/$(1)/logs/gds.log
endef

$(eval $(call misses_all_layout,base,$(FLOW_DIR),constraints/func.sdc))
$(eval $(call misses_all_layout,eco,$(ECO_DIR),constraints/func_eco.sdc))

.PHONY: misses-all misses-all-gds
misses-all:     $(MISSES_ALL_DIR)/base/6_final.odb $(MISSES_ALL_DIR)/eco/6_final.odb
misses-all-gds: $(MISSES_ALL_DIR)/base/6_final.gds $(MISSES_ALL_DIR)/eco/6_final.gds
