# ============================================================================
# pnr_hooks.tcl : layout tool commands for the flow's stages
# ============================================================================

# ============================================================================
# Repair on extracted wires
# ============================================================================
# The tool's own routed repair runs several rounds, routes and extracts
# each one again, and undoes a round that loses. Hold stays with the
# repair before routing, since this extraction uses the slow rules alone.
proc repair_routed {} {
  global route_repair_rounds route_repair_slew_margin route_repair_setup_margin_ns
  global rcx_slow route_signal_layers
  lassign [split $route_signal_layers -] bottom_layer top_layer
  repair_routed_timing -rounds $route_repair_rounds -skip_hold \
    -setup_margin $route_repair_setup_margin_ns \
    -extract_args [list -ext_model_file $rcx_slow] \
    -design_args [list -slew_margin $route_repair_slew_margin -cap_margin $route_repair_slew_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# ============================================================================
# Leaf trees
# ============================================================================
# The tool's tree builder takes a skew bound, without which it spends skew
# on timing, and a slew aim at the registers.
proc build_leaf_trees {nets} {
  global cts_max_skew_ns cts_tree_cells cts_leaf_slew_ns
  set aim {}
  if {$cts_leaf_slew_ns ne ""} {
    set aim [list -max_slew $cts_leaf_slew_ns]
  }
  clock_tree_synthesis -clk_nets $nets -max_skew $cts_max_skew_ns -buf_list $cts_tree_cells {*}$aim
}
