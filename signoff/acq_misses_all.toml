# ============================================================================
# acq_misses_all.toml : sign-off of the all-layer lock miss change, base
# ============================================================================

include = ["signoff/acq.limits.toml", "signoff/acq_common.toml", "signoff/acq_scan_ports.toml", "signoff/misses_all_goals.toml"]
design  = "build/misses/src/design.json"

[files]
synth = "build/misses/synth/acq.v"
def   = "build/misses_all/base/6_final.def"
gds   = "build/misses_all/base/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
# The new flops are clock sinks that the start has not, on existing leaves.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["clock_tree", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = ["misses_*", "spare_carrier_0_*", "spare_timing_0_*", "spare_regs_0_*"]
reason = "the lock miss change adds cells in free sites of release 1.1's routed base; its new flops join existing core_clk leaves, and every other clock cell, sink and wire stays"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
