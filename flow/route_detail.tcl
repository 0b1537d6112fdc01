# ============================================================================
# route_detail.tcl : detailed route and its checks
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
load_stage 6_2_route_global
read_corner_views
read_constraints_after_tree
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
flow_hook route_detail_read
set stage_start [clock seconds]

set_thread_count $route_detail_threads
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $route_drc_report \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set_thread_count $thread_count

# Checks
set markers 0
if {[file exists $route_drc_report]} {
  set file [open $route_drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "route_detail: $markers router DRC markers, see $route_drc_report"
set violations [check_antennas -report_file $route_antenna_report]
puts "route_detail: $violations antenna violations"

puts "route_detail: [expr {[clock seconds] - $stage_start}] s"
flow_hook route_detail_done
save_stage 6_3_route_detail
