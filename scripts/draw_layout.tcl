# ============================================================================
# draw_layout.tcl : small PNG of a placed layout
# ============================================================================

# The 90 MHz grade names its own settings file, which sources this one.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}

read_lef $tech_lef
read_lef $cell_lef
foreach master [list $bank_master $metric_master] {
  set view $view_dir/$master.lef
  if {![file exists $view]} {
    set view $kit_macro_dir/lef/$master.lef
  }
  read_lef $view
}
read_def $::env(LAYOUT_DEF)

# Cells and macros, without the supply straps
save_image -width 1000 -display_option {Nets/Power false} $::env(LAYOUT_PNG)
