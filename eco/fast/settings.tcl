# ============================================================================
# settings.tcl : settings of the 90 MHz grade's ECO revision
# ============================================================================
# The same east-pin change as the 75 MHz grade's ECO revision, on the
# grade's own routed database and with its own constraints.

source eco/settings.tcl

set eco_base_odb              build/fast/flow/6_final.odb
set eco_dir                   build/fast/eco
# A trial run may take other folders (make FAST_BUILD=...)
if {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne ""} {
  set eco_base_odb $::env(FLOW_DIR)/6_final.odb
}
if {[info exists ::env(ECO_DIR)] && $::env(ECO_DIR) ne ""} {
  set eco_dir $::env(ECO_DIR)
}
set eco_report_dir            $eco_dir/reports
set eco_sdc                   constraints/func_fast_eco.sdc
