# ============================================================================
# bound_settings.tcl : grade settings with a utilization bound that fails
# ============================================================================
# The 90 MHz grade's settings with a bound far below bad.def's utilization,
# so that the bound alone must be reported.
source flow/fast/settings.tcl
set check_utilization_max     0.001
