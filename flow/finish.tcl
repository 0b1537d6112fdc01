# ============================================================================
# finish.tcl : fill, supplies, final database and extraction
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
load_stage 6_5_route_antenna
read_corner_views
read_constraints_after_tree
flow_hook finish_read
set stage_start [clock seconds]

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The 90 MHz grade keeps dont_touch on its clock network and spares in the
# final database.
if {[info exists finish_hold_clock_and_spares] && $finish_hold_clock_and_spares} {
  hold_clock_and_spares $finish_hold_clock_ports spare_
}

# The database is written before extraction, which drops the router's
# patches.
flow_hook finish_done
save_stage 6_final

# Parasitics of each corner
foreach {corner rules} [list slow $rcx_slow fast $rcx_fast typical $rcx_typical] {
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/6_final_$corner.spef
}
read_spef -corner slow $build_dir/6_final_slow.spef
read_spef -corner fast $build_dir/6_final_fast.spef
report_corners 6_final
puts "finish: [expr {[clock seconds] - $stage_start}] s"
