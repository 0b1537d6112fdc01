# ============================================================================
# ir.mk : static IR drop fed at the strap ends
# ============================================================================
# Included by the top Makefile after tools/tools.mk, which gives PNR and
# PNR_FLAGS. No rule here makes the layout or the power file, so the drop is
# taken from them as they stand and never starts a layout or sign-off run.

IR_LAYOUT        ?= build/flow
IR_POWER         ?= build/signoff/acq/power/instances.tsv
IR_OUT           ?= build/ir
IR_CONFIG        ?= signoff/acq.toml
IR_BLOCK_SHARE   ?= 0.5
IR_UNMATCHED_PCT ?= 1
IR_BAD_CASES     := tests/cases/ir_feed

IR_OMIT          ?=
PYTHON           ?= python3

IR_FEED := $(PYTHON) scripts/ir_feed.py --config $(IR_CONFIG) --block-share $(IR_BLOCK_SHARE) \
           --unmatched-pct $(IR_UNMATCHED_PCT)
IR_FILES := ir_settings.tcl powers.tsv feed_points.tsv unmatched.tsv power_match.tsv ir_feed.log \
            ir_feed.rpt power_sources.toml *.vsrc *.voltage.csv *.errors.txt

# ============================================================================
# Drop
# ============================================================================
# IR_OMIT names nets whose feed points are left out, for the bad case.
.PHONY: ir-feed ir-feed-bad
ir-feed: scripts/ir_feed.py scripts/ir_feed.tcl
	@mkdir -p $(IR_OUT)
	@cd $(IR_OUT) && rm -f $(IR_FILES)
	@$(IR_FEED) prepare --power $(IR_POWER) --out $(IR_OUT)
	@test -n "$(PNR)" || { echo "ir.mk: PNR is not set by tools/tools.mk"; exit 1; }
	@IR_LAYOUT=$(IR_LAYOUT) IR_OUT=$(IR_OUT) IR_OMIT="$(IR_OMIT)" \
	  $(PNR) $(PNR_FLAGS) scripts/ir_feed.tcl > $(IR_OUT)/ir_feed.log 2>&1 \
	  || { grep "^ir_feed: " $(IR_OUT)/ir_feed.log || tail -n 20 $(IR_OUT)/ir_feed.log; exit 1; }
	@$(IR_FEED) judge --layout $(IR_LAYOUT) --power $(IR_POWER) --out $(IR_OUT)

# ============================================================================
# Bad cases
# ============================================================================
# VSS left without its feed points must stop the run on that net. A power
# file of instances that the layout lacks must fail on the unmatched share.
# The grid fed at its west ends alone, with the power file of ir-feed, must
# fail on the drop.
ir-feed-bad: scripts/ir_feed.py scripts/ir_feed.tcl
	@if output=$$($(MAKE) --no-print-directory ir-feed IR_OUT=$(IR_OUT)/bad_source IR_OMIT=VSS \
	    IR_POWER=$(IR_BAD_CASES)/power/instances.tsv 2>&1); then \
	  echo "$$output"; echo "ir_feed passed a rail without feed points"; exit 1; fi; \
	grep -qx "ir_feed: VSS has no feed point, so its drop cannot be computed" <<< "$$output" \
	  || { echo "$$output"; echo "ir_feed failed, but not on the missing VSS feed points"; exit 1; }; \
	grep '^ir_feed: VSS has no feed point' <<< "$$output" | sed 's/^ir_feed: /ir_feed bad case: /'
	@if output=$$($(MAKE) --no-print-directory ir-feed IR_OUT=$(IR_OUT)/bad_power \
	    IR_POWER=$(IR_BAD_CASES)/power/instances.tsv 2>&1); then \
	  echo "$$output"; echo "ir_feed passed a power file of another layout"; exit 1; fi; \
	grep -q "^ir_feed: fail: .* layout instances .* are not in the power file" <<< "$$output" \
	  || { echo "$$output"; echo "ir_feed failed, but not on the unmatched instances"; exit 1; }; \
	grep '^ir_feed: fail: .* are not in the power file' <<< "$$output" | sed 's/^ir_feed: fail: /ir_feed bad case: /'
	@if output=$$($(MAKE) --no-print-directory ir-feed IR_OUT=$(IR_OUT)/bad_west IR_OMIT="VDD:east VSS:east" 2>&1); then \
	  echo "$$output"; echo "ir_feed passed a grid fed at its west ends alone"; exit 1; fi; \
	grep -q "^ir_feed: fail: VDD drops .* above the block's" <<< "$$output" \
	  || { echo "$$output"; echo "ir_feed failed, but not on the drop of VDD"; exit 1; }; \
	grep "^ir_feed: fail: V.. drops" <<< "$$output" | sed 's/^ir_feed: fail: /ir_feed bad case: /'
	@echo "ir_feed: bad cases failed as expected"
