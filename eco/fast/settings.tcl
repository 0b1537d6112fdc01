# ============================================================================
# settings.tcl : settings of the 90 MHz grade's ECO revision
# ============================================================================
# The same east-pin change as the 75 MHz grade's ECO revision, on the
# grade's own routed database and with its own constraints.

source eco/settings.tcl

set eco_base_odb              build/fast/flow/6_final.odb
set eco_dir                   build/fast/eco
set eco_report_dir            build/fast/eco/reports
set eco_sdc                   constraints/func_fast_eco.sdc
