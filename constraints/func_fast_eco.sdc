# ============================================================================
# func_fast_eco.sdc : functional mode constraints of the 90 MHz grade's ECO
# revision
# ============================================================================

# The decoder moves to the east end of the strip: the soft symbols leave on
# the east edge, and both budgets outside the block grow, to 50% of the DDC
# period and 55% of the core period.
set sample_input_ns  12.5
set symbol_output_ns 6.11

source [file join [file dirname [info script]] func_fast.sdc]
