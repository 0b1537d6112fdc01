# ============================================================================
# route_global.tcl : global route, repair and antenna diodes
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
load_stage 6_1_cts
read_corner_views
read_constraints_after_tree
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $place_pad_conb_sites -right $place_pad_conb_sites
flow_hook route_global_read
set stage_start [clock seconds]

# Layer capacity
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# Overflow stops the stage here, with the congestion report written.
global_route -congestion_report_file $grt_congestion_report -verbose
estimate_parasitics -global_routing
report_corners 6_2_route_global_first

# Repair on the routed estimates
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin_ns
repair_timing -hold -hold_margin $repair_hold_margin_ns
legalize
global_route -end_incremental -congestion_report_file $grt_congestion_report

# Second route from scratch
# The incremental route after repair keeps the old nets in place and can
# end far over the first route, or far under it. Both are routed, and the
# one with less overflow is kept.
proc overflow_of {report} {
  set total 0
  set file [open $report]
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $file]] {
    incr total $tracks
  }
  close $file
  return $total
}
set incremental_overflow [overflow_of $grt_congestion_report]
write_guides $build_dir/6_2_incremental.guide
file copy -force $grt_congestion_report $grt_congestion_report.incremental
global_route -congestion_report_file $grt_congestion_report -verbose
set full_overflow [overflow_of $grt_congestion_report]
if {$full_overflow > $incremental_overflow} {
  read_guides $build_dir/6_2_incremental.guide
  file copy -force $grt_congestion_report.incremental $grt_congestion_report
}
puts [format "route_global: %d tracks over after the incremental route, %d after the second, kept %s" \
  $incremental_overflow $full_overflow [expr {$full_overflow > $incremental_overflow ? "the incremental one" : "the second"}]]
set kept_overflow [expr {min($incremental_overflow, $full_overflow)}]
if {$grt_overflow_max ne "" && $kept_overflow > $grt_overflow_max} {
  error "route_global: $kept_overflow tracks over capacity, above the bound of $grt_overflow_max"
}

# Antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
global_connect
check_placement -verbose
check_supplies
set violations [check_antennas -report_file $report_dir/6_2_route_global_antenna.rpt]
puts "route_global: $violations antenna violations left after repair"

estimate_parasitics -global_routing
report_corners 6_2_route_global
puts "route_global: [expr {[clock seconds] - $stage_start}] s"
flow_hook route_global_done
save_stage 6_2_route_global
