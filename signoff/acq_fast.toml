# ============================================================================
# acq_fast.toml : sign-off configuration of the 90 MHz grade, base revision
# ============================================================================

include = ["signoff/acq_fast.limits.toml", "signoff/acq_common.toml", "signoff/acq_fast_scan_ports.toml"]
design  = "$grade_design"

# A trial layout is judged with -D grade_build=FOLDER -D grade_design=FILE
[vars]
grade_build  = "build/fast"
grade_design = "design_fast.json"

[files]
synth = "$grade_build/synth/acq.v"
def   = "$grade_build/flow/6_final.def"
gds   = "$grade_build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
