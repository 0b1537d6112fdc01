# ============================================================================
# settings.tcl : settings of the ECO revision
# ============================================================================

# ============================================================================
# Databases and constraints
# ============================================================================
set eco_base_odb              build/flow/6_final.odb
set eco_dir                   build/eco
set eco_report_dir            build/eco/reports
set eco_sdc                   constraints/func_eco.sdc
set eco_pin_order             eco/pin_order.txt

# ============================================================================
# Pins
# ============================================================================
# The soft symbols take the east edge's lowest 200 um, beside the tracking
# loop in the south-east corner, as they took the south edge's last 200 um.
set eco_pin_span_low_um       15.0
set eco_pin_span_high_um      195.0
set eco_pin_depth_um          0.8
set eco_pin_width_um          0.3
set eco_buffer_inset_um       12.0

# A buffer that drives a moved port buffer from this far or farther takes
# the stronger size below
set eco_upsize_um             400.0
set eco_upsize_cell           sky130_fd_sc_hd__buf_6

# ============================================================================
# Limits
# ============================================================================
set eco_max_changed_share     0.03
