# ============================================================================
# func_eco.sdc : functional mode constraints of the ECO revision
# ============================================================================

# The decoder moves to the east end of the strip: the soft symbols leave
# on the east edge, and both budgets outside the block grow.
set sample_input_ns  12.5
set symbol_output_ns 7.3

source [file join [file dirname [info script]] func.sdc]
