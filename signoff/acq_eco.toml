# ============================================================================
# acq_eco.toml : sign-off configuration of the ECO revision
# ============================================================================

include = ["signoff/acq_eco.limits.toml", "signoff/acq.limits.toml", "signoff/acq_common.toml", "signoff/acq_scan_ports.toml"]
design  = "design.json"

[files]
synth = "build/synth/acq.v"
def   = "build/eco/6_final.def"
gds   = "build/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
# The ECO runs on the routed base. Its netlist changes by buffers and sizes
# alone, and the clock tree and outline stay as they are.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["logic", "clock_tree", "outline"]
reason = "the soft-symbol pins move to the east edge on the routed base, with the clock tree and the logic held"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
