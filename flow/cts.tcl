# ============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
load_stage 5_place
read_corner_views
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $place_pad_conb_sites -right $place_pad_conb_sites
flow_hook cts_read
set stage_start [clock seconds]

# ============================================================================
# core_clk trunk
# ============================================================================
source flow/clock_tree.tcl
global_connect
legalize
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match $cts_gate_pattern [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    lappend gates $inst
  }
}
set_dont_touch $trunk_cells
set inner_nets {}
foreach inst $trunk_cells {
  set net [[$inst findITerm Y] getNet]
  if {[lsearch -exact $core_tap_nets $net] < 0} {
    lappend inner_nets $net
  }
}
set_dont_touch $inner_nets

# ============================================================================
# Leaves
# ============================================================================
# Every net below the trunk is named, the gated ones too, because the tree
# builder leaves a net that it is not given as it stands.
set leaf_names {}
foreach net [concat $core_tap_nets $gated_nets \
    [[$block findBTerm axi_aclk] getNet] [[$block findBTerm ddc_clk] getNet]] {
  lappend leaf_names [$net getName]
}
# The tree builder sizes gates by load. They keep their size while it runs
# and are freed again for the balancing below, which moves their clocks.
foreach gate $gates {
  $gate setDoNotTouch 1
}
flow_hook cts_before_tree
build_leaf_trees $leaf_names
global_connect
flow_hook cts_after_tree
foreach gate $gates {
  $gate setDoNotTouch 0
}

# ============================================================================
# Constraints after the tree
# ============================================================================
# The port budgets count from the mean clock arrival, which is known only
# once the tree stands.
read_constraints_after_tree
estimate_parasitics -placement

# Tap and gate balancing
balance_taps $cts_balance_rounds
estimate_parasitics -placement
for {set round 0} {$round <= $cts_balance_rounds} {incr round} {
  balance_gates $round [expr {$round == $cts_balance_rounds}]
  global_connect
  estimate_parasitics -placement
}

# Other clocks onto core_clk's mean arrival
set core_mean [mean_arrival core_clk]
foreach clock $cts_root_balanced_clocks {
  balance_root $clock $core_mean $cts_balance_rounds
}
set_dont_touch [concat $gates [gate_feeders] [chain_cells]]
flow_hook cts_balanced
report_corners 6_1_cts_tree
report_clock_skew -digits 3 >> $cts_report
report_clock_latency -clock core_clk >> $cts_report

# ============================================================================
# Repair
# ============================================================================
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin_ns
repair_timing -hold -hold_margin $repair_hold_margin_ns
global_connect
legalize
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_corners 6_1_cts
puts "cts: [expr {[clock seconds] - $stage_start}] s"
flow_hook cts_done
save_stage 6_1_cts
