# ============================================================================
# checks_tools.mk : simulator commands of the netlist checks
# ============================================================================
# Included by scripts/checks.mk after tools/tools.mk, which gives SIM.

# Four-state runs with a fixed seed, without the cells' specify blocks
CHECKS_SIM         := $(SIM) --seed 1 --threads $(THREADS) -nospecify
CHECKS_SIM_TOP     := --top
CHECKS_SIM_LIST    := -f
CHECKS_SIM_DEFINE  := -D

export CHECKS_SIM CHECKS_SIM_TOP CHECKS_SIM_LIST CHECKS_SIM_DEFINE
