# ============================================================================
# tools.mk : tool commands and their options
# ============================================================================
# Every make file takes the tools from here, so that nothing else names them.

THREADS        ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_REF      := gatesyn ref
SYNTH_LIB      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# The design file's defines, for the reference netlist of equivalence
SYNTH_REF_DEFINES = $(foreach name,$(RTL_DEFINES),-D $(name))

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR            := laypnr
PNR_FLAGS      := -no_init -exit -threads $(THREADS)
PNR_HOOKS      := tools/pnr_hooks.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM            := poppy sim
SIM_VERILATE   := poppy verilate

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV          := eqcheck
EQUIV_JOB      := tools/equiv.yaml
EQUIV_WALL_S   := 1800

export SYNTH SYNTH_REF PNR PNR_FLAGS PNR_HOOKS SIM SIM_VERILATE EQUIV THREADS
