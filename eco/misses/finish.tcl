# ============================================================================
# finish.tcl : database, netlist and parasitics of the change
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
source eco/misses/settings.tcl

read_physical_views
read_def $misses_out/6_final.def
read_corner_views
set timing_sdc $misses_sdc
read_constraints_after_tree
source $platform_dir/setRC.tcl
check_placement -verbose
check_supplies

# The all-layer levels keep dont_touch on the clock network and the spares
# in their final database. The DEF is the spliced one and is not rewritten.
if {[info exists ::env(MISSES_HOLD)] && $::env(MISSES_HOLD)} {
  hold_clock_and_spares {core_clk axi_aclk ddc_clk} spare_
}

write_db      $misses_out/6_final.odb
write_verilog $misses_out/6_final.v

# Parasitics of each corner
foreach {corner rules} [list slow $rcx_slow fast $rcx_fast typical $rcx_typical] {
  extract_parasitics -ext_model_file $rules
  write_spef $misses_out/6_final_$corner.spef
}
read_spef -corner slow $misses_out/6_final_slow.spef
read_spef -corner fast $misses_out/6_final_fast.spef
set report_dir $misses_report_dir
report_corners misses_final
