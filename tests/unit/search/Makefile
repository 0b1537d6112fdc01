# ============================================================================
# Makefile : capture and search unit bench
# ============================================================================
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/search/unit
LANES ?= 4
SEED  ?= 1

SIM_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: run all

run: $(BUILD)/lanes$(LANES)/Vsearch_unit_tb
	$< +verilator+seed+$(SEED)

all:
	$(MAKE) run LANES=4
	$(MAKE) run LANES=5
	$(MAKE) run LANES=6

$(BUILD)/lanes%/Vsearch_unit_tb: files.f $(shell sed 's#^#$(ROOT)/#' files.f)
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(SIM_FLAGS) -GLANES=$* --top-module search_unit_tb \
	  -Mdir $(BUILD)/lanes$* -f tests/unit/search/files.f > $(BUILD)/lanes$*.log 2>&1 \
	  || { tail -20 $(BUILD)/lanes$*.log; exit 1; }
