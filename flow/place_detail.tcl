# ============================================================================
# place_detail.tcl : design repair, legal placement and timing
# ============================================================================

source flow/common.tcl
load_stage 4_scan
read_timing_views
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
flow_hook place_detail_read

# Repair
# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $place_pad_conb_sites -right $place_pad_conb_sites
buffer_all_ports
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_connect

# Legal placement
legalize
check_placement -verbose
check_supplies

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
flow_hook place_detail_done
save_stage 5_place
