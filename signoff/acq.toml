# ============================================================================
# acq.toml : sign-off configuration of the base revision
# ============================================================================

include = ["signoff/acq.limits.toml", "signoff/acq_common.toml", "signoff/acq_scan_ports.toml"]
design  = "design.json"

[files]
synth = "build/synth/acq.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
