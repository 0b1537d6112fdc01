# ============================================================================
# gds_compare.mk : metal or cell change of a GDS against its start
# ============================================================================
# Included by the top Makefile after flow/flow.mk. No rule here depends on a
# GDS, so none of them can start a layout stage or the ECO. A missing GDS
# fails the check instead.

KLAYOUT_PYTHON    ?= $(PYTHON_EXE)
GDS_COMPARE_DIR   ?= build/gds_compare
GDS_NEW           ?=
GDS_START         ?=
GDS_COMPARE_OUT   ?= $(GDS_COMPARE_DIR)/compare.rpt
GDS_TOP           ?= acq

# 1 accepts standard cells added, removed or resized in place, for an ECO
# that changes every layer.
GDS_CELLS_MAY_CHANGE ?= 0

# Only the lowest layer and those above it in the technology LEF may change,
# apart from the held ones.
GDS_LAYER_MAP     ?= $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
GDS_TECH_LEF      ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
GDS_LOWEST        ?= li1
GDS_HELD          ?= via4 met5

GDS_CASES         := tests/cases/gds_compare
GDS_CASE_DIR      ?= $(GDS_COMPARE_DIR)/cases
GDS_CASE_TOP      := gds_case

GDS_COMPARE = $(KLAYOUT_PYTHON) scripts/compare_gds.py --layer-map $(GDS_LAYER_MAP) \
              --tech-lef $(GDS_TECH_LEF) --lowest $(GDS_LOWEST) $(foreach layer,$(GDS_HELD),--held $(layer))

.PHONY: gds-compare gds-compare-bad

# ============================================================================
# Comparison
# ============================================================================
gds-compare: scripts/compare_gds.py
	@test -n "$(KLAYOUT_PYTHON)" || { echo "gds_compare.mk: PYTHON_EXE is not set"; exit 1; }
	@test -n "$(GDS_NEW)" -a -n "$(GDS_START)" || { echo "gds_compare.mk: give GDS_NEW and GDS_START"; exit 1; }
	@case "$(GDS_CELLS_MAY_CHANGE)" in 0|1) ;; \
	  *) echo "gds_compare.mk: GDS_CELLS_MAY_CHANGE must be 0 or 1, not $(GDS_CELLS_MAY_CHANGE)"; exit 1;; esac
	@$(GDS_COMPARE) $(if $(filter 1,$(GDS_CELLS_MAY_CHANGE)),--cells-may-change) \
	  --new $(GDS_NEW) --start $(GDS_START) --top $(GDS_TOP) --report $(GDS_COMPARE_OUT)

# ============================================================================
# Bad cases
# ============================================================================
# The cases are written afresh from a small drawn layout on each run. Every
# line of an expected file must appear in its case's output, and the case
# must end with the exit status given there. @CASES@ stands for the case
# folder. The cases of expected.txt run in the default metal-only mode, and
# those of expected_cells.txt run again with --cells-may-change, into logs
# and reports named with .cells.

# Arguments: expected file, suffix of the log and report, extra option
define gds_compare_cases
	@for case in $$(grep -v '^#' $(1) | awk '{print $$1}' | sort -u); do \
	  status=0; \
	  $(GDS_COMPARE) $(3) --new $(GDS_CASE_DIR)/$$case.gds --start $(GDS_CASE_DIR)/start.gds --top $(GDS_CASE_TOP) \
	    --report $(GDS_CASE_DIR)/$$case$(2).rpt > $(GDS_CASE_DIR)/$$case$(2).log 2>&1 || status=$$?; \
	  echo $$status > $(GDS_CASE_DIR)/$$case$(2).status; \
	done
	@grep -v '^#' $(1) | while read -r case status line; do \
	  line="$${line//@CASES@/$(GDS_CASE_DIR)}"; \
	  seen=$$(cat $(GDS_CASE_DIR)/$$case$(2).status); \
	  if [ "$$seen" != "$$status" ]; then \
	    cat $(GDS_CASE_DIR)/$$case$(2).log; echo "compare_gds: case $$case$(2) exited $$seen, not $$status"; exit 1; fi; \
	  grep -qxF "$$line" $(GDS_CASE_DIR)/$$case$(2).log \
	    || { cat $(GDS_CASE_DIR)/$$case$(2).log; echo "compare_gds: case $$case$(2) did not print: $$line"; exit 1; }; \
	done
	@for case in $$(grep -v '^#' $(1) | awk '$$2 != 0 {print $$1}' | sort -u); do \
	  grep -h "^fault:\|^compare_gds: error:" $(GDS_CASE_DIR)/$$case$(2).log | sed "s/^/compare_gds bad case $$case$(2): /"; \
	done
endef

gds-compare-bad: scripts/compare_gds.py $(GDS_CASES)/make_cases.py $(GDS_CASES)/expected.txt $(GDS_CASES)/expected_cells.txt
	@test -n "$(KLAYOUT_PYTHON)" || { echo "gds_compare.mk: PYTHON_EXE is not set"; exit 1; }
	@rm -rf $(GDS_CASE_DIR)
	@$(KLAYOUT_PYTHON) $(GDS_CASES)/make_cases.py --layer-map $(GDS_LAYER_MAP) --out $(GDS_CASE_DIR)
	$(call gds_compare_cases,$(GDS_CASES)/expected.txt,,)
	$(call gds_compare_cases,$(GDS_CASES)/expected_cells.txt,.cells,--cells-may-change)
	@echo "compare_gds: bad cases failed and good cases passed as expected"
