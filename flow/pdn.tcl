# ============================================================================
# pdn.tcl : rails, straps and macro connections of the power grid
# ============================================================================

# Supply nets
add_global_connection -net $pdn_power_net  -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $pdn_power_net  -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $pdn_power_net  -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net $pdn_ground_net -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $pdn_ground_net -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net $pdn_ground_net -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $pdn_power_net -ground $pdn_ground_net

# Core grid
# The met5 straps are the block's supply pins. They run out to the east and
# west edges of the die, so that the chip's straps abut them there. The met4
# straps stop at the macros, whose obstructions cover met1 to met3 and whose
# own rings are met4.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $pdn_rail_width_um -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn_met4_width_um \
  -pitch $pdn_met4_pitch_um -offset $pdn_met4_offset_um
add_pdn_stripe -grid core -layer met5 -width $pdn_met5_width_um \
  -pitch $pdn_met5_pitch_um -offset $pdn_met5_offset_um -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grids
# The core's met5 straps cross each macro and land on its met4 vccd1 and
# vssd1 rings.
set halo [list $pdn_macro_halo_um $pdn_macro_halo_um $pdn_macro_halo_um $pdn_macro_halo_um]
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $bank_master $metric_master] -orient {R0 MX} -halo $halo -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen
