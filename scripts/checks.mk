# ============================================================================
# checks.mk : scan flush and unknown-output checks of the netlists
# ============================================================================
# Included by the top Makefile. The simulator commands come from
# tools/checks_tools.mk. Each check depends on the stage that writes its
# netlist. With SCAN_PREREQ= or XCHECK_PREREQ= it takes the files as they are.

include tools/checks_tools.mk

CHECKS_DIR          := build/checks
CHECKS_CELL_MODELS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                       $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
export CHECKS_CELL_MODELS

# ============================================================================
# Scan shift
# ============================================================================
SCAN_NETLIST   ?= build/flow/4_scan.v
SCAN_CHAINS    ?= build/flow/reports/scan_chains.rpt
SCAN_PREREQ    ?= build/flow/4_scan.odb
SCAN_ROUTED    ?= build/flow/6_final.v
SCAN_BREAK     ?= 3:100

.PHONY: scan-shift scan-shift-routed scan-shift-bad
scan-shift: $(SCAN_PREREQ)
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan

scan-shift-routed:
	scripts/scan_shift.sh --netlist $(SCAN_ROUTED) --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan_routed

# One flop of chain 3 is skipped in a copy of the netlist. That chain alone
# must fail, one flop short.
scan-shift-bad: $(SCAN_PREREQ)
	@mkdir -p $(CHECKS_DIR)
	@if scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(CHECKS_DIR)/scan_bad --break $(SCAN_BREAK) > $(CHECKS_DIR)/scan_bad.log 2>&1; then \
	  echo "scan_shift passed a broken chain, see $(CHECKS_DIR)/scan_bad.log"; exit 1; fi
	@chain=$(firstword $(subst :, ,$(SCAN_BREAK))); \
	  line=$$(grep "^scan_shift: chain $$chain .* flops, " $(CHECKS_DIR)/scan_bad.log); \
	  flops=$$(echo "$$line" | awk '{ print $$5 }'); \
	  echo "$$line" | grep -q "measured $$((flops - 1)) .*fail$$" \
	    || { cat $(CHECKS_DIR)/scan_bad.log; echo "scan_shift missed the short chain $$chain"; exit 1; }; \
	  grep -qx "9 passed, 1 failed" $(CHECKS_DIR)/scan_bad.log \
	    || { cat $(CHECKS_DIR)/scan_bad.log; echo "scan_shift failed on more than the broken chain"; exit 1; }; \
	  echo "scan_shift bad case: $${line#scan_shift: }"; \
	  echo "scan_shift: broken chain failed as expected"

# ============================================================================
# Unknown outputs
# ============================================================================
XCHECK_NETLIST ?= build/synth/acq.v
XCHECK_PREREQ  ?= $(XCHECK_NETLIST)
XCHECK_DESIGN  ?= design.json

.PHONY: xcheck xcheck-bad
xcheck: $(XCHECK_PREREQ)
	scripts/xcheck.sh --netlist $(XCHECK_NETLIST) --design $(XCHECK_DESIGN) --out $(CHECKS_DIR)/xcheck

# sym_valid is forced unknown for three cycles after the first release. It
# must fail there in both runs, and nowhere else.
xcheck-bad: $(XCHECK_PREREQ)
	@mkdir -p $(CHECKS_DIR)
	@if scripts/xcheck.sh --netlist $(XCHECK_NETLIST) --out $(CHECKS_DIR)/xcheck_bad --force-x \
	    > $(CHECKS_DIR)/xcheck_bad.log 2>&1; then \
	  echo "xcheck passed a forced unknown, see $(CHECKS_DIR)/xcheck_bad.log"; exit 1; fi
	@for design in rtl netlist; do \
	  grep -qE "^xcheck: $$design +sym_valid +fail " $(CHECKS_DIR)/xcheck_bad.log \
	    || { cat $(CHECKS_DIR)/xcheck_bad.log; echo "xcheck missed the forced unknown in the $$design run"; exit 1; }; \
	  grep -E "^xcheck: $$design +sym_valid " $(CHECKS_DIR)/xcheck_bad.log | sed 's/^xcheck: /xcheck bad case: /'; \
	done
	@grep -qx "20 passed, 2 failed" $(CHECKS_DIR)/xcheck_bad.log \
	  || { cat $(CHECKS_DIR)/xcheck_bad.log; echo "xcheck failed on more than the forced output"; exit 1; }
	@echo "xcheck: forced unknown failed as expected"

# ============================================================================
# Both
# ============================================================================
.PHONY: checks checks-bad
checks: scan-shift xcheck

checks-bad: scan-shift-bad xcheck-bad
