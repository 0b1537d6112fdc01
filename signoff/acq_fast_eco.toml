# ============================================================================
# acq_fast_eco.toml : sign-off configuration of the 90 MHz grade's ECO
# revision
# ============================================================================

include = ["signoff/acq_fast_eco.limits.toml", "signoff/acq_fast.limits.toml", "signoff/acq_common.toml",
           "signoff/acq_fast_scan_ports.toml"]
design  = "$grade_design"

# A trial layout is judged with -D grade_build=FOLDER -D grade_design=FILE
[vars]
grade_build  = "build/fast"
grade_design = "design_fast.json"

[files]
synth = "$grade_build/synth/acq.v"
def   = "$grade_build/eco/6_final.def"
gds   = "$grade_build/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
# The ECO runs on the grade's routed base. Its netlist changes by buffers
# and sizes alone, and the clock tree and outline stay as they are.
[frozen]
start  = "$grade_build/flow/6_final.def"
keep   = ["logic", "clock_tree", "outline"]
reason = "the soft-symbol pins move to the east edge on the grade's routed base, with the clock tree and the logic held"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_fast_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
