# ============================================================================
# acq_fast.toml : sign-off configuration of the 90 MHz grade, base revision
# ============================================================================

include = ["signoff/acq_fast.limits.toml", "signoff/acq_common.toml", "signoff/acq_fast_scan_ports.toml"]
design  = "design_fast.json"

[files]
synth = "build/fast/synth/acq.v"
def   = "build/fast/flow/6_final.def"
gds   = "build/fast/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
