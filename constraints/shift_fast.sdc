# ============================================================================
# shift_fast.sdc : scan shift mode constraints of the 90 MHz grade
# ============================================================================

# Shift runs at 25 MHz as in the 75 MHz grade. Crossings keep the bound of
# one functional core_clk period of this grade.
set cdc_bound 11.111

source [file join [file dirname [info script]] shift.sdc]
