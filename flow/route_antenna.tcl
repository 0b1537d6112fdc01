# ============================================================================
# route_antenna.tcl : diodes at the pins that sign-off's antenna check flags
# ============================================================================
source flow/common.tcl
source flow/corners.tcl
load_stage 6_4_route_repair
read_corner_views
read_constraints_after_tree
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
flow_hook route_antenna_read
set stage_start [clock seconds]

source flow/antenna.tcl
fix_antennas $build_dir/6_5_antenna_check

check_placement -verbose
check_supplies

puts "route_antenna: $antenna_diode_count diodes, [expr {[clock seconds] - $stage_start}] s"
flow_hook route_antenna_done
save_stage 6_5_route_antenna
