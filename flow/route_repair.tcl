# ============================================================================
# route_repair.tcl : repair on extracted parasitics of the routed block
# ============================================================================
# Design repair before routing works on estimated wires, and the extracted
# ones of the slow corner are heavier: long nets then break the slew limit
# of the constraints. This stage extracts the routed block with the slow
# corner's rules, repairs slew, capacitance and setup there, and routes the
# changed nets again. Hold is repaired at the fast corner before routing
# and is read again in the finishing stage, with each corner's own rules.

source flow/common.tcl
source flow/corners.tcl
load_stage 6_3_route_detail
read_corner_views
read_constraints_after_tree
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $place_pad_conb_sites -right $place_pad_conb_sites
flow_hook route_repair_read
set stage_start [clock seconds]

set_thread_count $route_detail_threads
repair_routed
set_thread_count $thread_count

# Checks on the repaired wiring
set violations [check_antennas -report_file $report_dir/route_repair_antenna.rpt]
puts "route_repair: $violations antenna violations"
check_placement -verbose
check_supplies
extract_parasitics -ext_model_file $rcx_slow
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/6_4_route_repair_electrical.rpt
report_worst_slack -max -digits 3

puts "route_repair: [expr {[clock seconds] - $stage_start}] s"
flow_hook route_repair_done
save_stage 6_4_route_repair
