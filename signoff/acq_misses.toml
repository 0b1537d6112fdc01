# ============================================================================
# acq_misses.toml : sign-off configuration of the lock miss change, base
# ============================================================================

include = ["signoff/acq.limits.toml", "signoff/acq_common.toml", "signoff/acq_scan_ports.toml", "signoff/misses_goals.toml"]
design  = "build/misses/src/design.json"

[files]
synth = "build/misses/synth/acq.v"
def   = "build/misses/base/6_final.def"
gds   = "build/misses/base/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/6_final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "the lock miss change is made in the metal layers alone with spare cells, on release 1.1's routed base"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
