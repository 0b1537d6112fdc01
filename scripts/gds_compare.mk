# ============================================================================
# gds_compare.mk : metal-only change of a GDS against its start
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
	@$(GDS_COMPARE) --new $(GDS_NEW) --start $(GDS_START) --top $(GDS_TOP) --report $(GDS_COMPARE_OUT)

# ============================================================================
# Bad cases
# ============================================================================
# The cases are written afresh from a small drawn layout on each run. Every
# line of expected.txt must appear in its case's output, and the case must
# end with the exit status given there. @CASES@ stands for the case folder.
gds-compare-bad: scripts/compare_gds.py $(GDS_CASES)/make_cases.py $(GDS_CASES)/expected.txt
	@test -n "$(KLAYOUT_PYTHON)" || { echo "gds_compare.mk: PYTHON_EXE is not set"; exit 1; }
	@rm -rf $(GDS_CASE_DIR)
	@$(KLAYOUT_PYTHON) $(GDS_CASES)/make_cases.py --layer-map $(GDS_LAYER_MAP) --out $(GDS_CASE_DIR)
	@for case in $$(grep -v '^#' $(GDS_CASES)/expected.txt | awk '{print $$1}' | sort -u); do \
	  status=0; \
	  $(GDS_COMPARE) --new $(GDS_CASE_DIR)/$$case.gds --start $(GDS_CASE_DIR)/start.gds --top $(GDS_CASE_TOP) \
	    --report $(GDS_CASE_DIR)/$$case.rpt > $(GDS_CASE_DIR)/$$case.log 2>&1 || status=$$?; \
	  echo $$status > $(GDS_CASE_DIR)/$$case.status; \
	done
	@grep -v '^#' $(GDS_CASES)/expected.txt | while read -r case status line; do \
	  line="$${line//@CASES@/$(GDS_CASE_DIR)}"; \
	  seen=$$(cat $(GDS_CASE_DIR)/$$case.status); \
	  if [ "$$seen" != "$$status" ]; then \
	    cat $(GDS_CASE_DIR)/$$case.log; echo "compare_gds: case $$case exited $$seen, not $$status"; exit 1; fi; \
	  grep -qxF "$$line" $(GDS_CASE_DIR)/$$case.log \
	    || { cat $(GDS_CASE_DIR)/$$case.log; echo "compare_gds: case $$case did not print: $$line"; exit 1; }; \
	done
	@for case in $$(grep -v '^#' $(GDS_CASES)/expected.txt | awk '$$2 != 0 {print $$1}' | sort -u); do \
	  grep -h "^fault:\|^compare_gds: error:" $(GDS_CASE_DIR)/$$case.log | sed "s/^/compare_gds bad case $$case: /"; \
	done
	@echo "compare_gds: bad cases failed and good cases passed as expected"
