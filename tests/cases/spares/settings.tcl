# ============================================================================
# settings.tcl : one spare island for the spare_list.py cases
# ============================================================================

set platform_dir              $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef                  $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef                  $platform_dir/lef/sky130_fd_sc_hd_merged.lef

set spare_island {
  sky130_fd_sc_hd__sdfrtp_1   2
  sky130_fd_sc_hd__sedfxtp_1  1
  sky130_fd_sc_hd__nand2_1    1
  sky130_fd_sc_hd__mux2_1     1
  sky130_fd_sc_hd__inv_1      1
}
set spare_tie                 sky130_fd_sc_hd__conb_1
set spare_clock_port          core_clk
set spare_grid {
  west    1 1
}
