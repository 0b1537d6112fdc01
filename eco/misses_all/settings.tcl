# ============================================================================
# settings.tcl : settings of the all-layer lock miss change
# ============================================================================

# ============================================================================
# Databases
# ============================================================================
# The start is a release 1.1 database, the base or the ECO revision, with
# the scan chain report of the base's scan stage.
set all_start_odb             $::env(MISSES_START)/6_final.odb
set all_out                   $::env(MISSES_OUT)
set all_report_dir            $all_out/reports
set all_sdc                   $::env(MISSES_SDC)
set all_chains_in             $::env(MISSES_CHAINS)
set all_prefix                misses_

# ============================================================================
# New spare islands
# ============================================================================
# One island beside each lock detector and one beside the register file,
# at an offset from the anchor cell in um, each with the cells of a base
# island and one buf_4 and one buf_8.
set all_islands {
  carrier  {u_track_loop.u_carrier_lock.lock$_DFFE_PP0P_}         {0 -30}
  timing   {u_track_loop.u_timing_lock.lock$_DFFE_PP0P_}          {0 -30}
  regs     {u_axi_regs.u_registers.holdoff_q[0]$_DFFE_PP0P_}       {20 -20}
}
set all_island_extra {
  sky130_fd_sc_hd__buf_4      1
  sky130_fd_sc_hd__buf_8      1
}
set all_island_limit_um       50.0

# Stronger buffers added to every east and corner island of the base
set all_strong_regions        {east corner}
set all_strong_cells {
  sky130_fd_sc_hd__buf_4      1
  sky130_fd_sc_hd__buf_8      1
}

# ============================================================================
# New logic
# ============================================================================
# Each new cell starts at the mean place of what it connects to, found in
# a few rounds, before the placer makes it legal.
set all_place_rounds          6
set all_tie                   sky130_fd_sc_hd__conb_1

# New flops join the free core_clk leaves, at most this many on one leaf
set all_leaf_pattern          {clknet_leaf_*_clock_trunk_*}
set all_leaf_new_max          8

# ============================================================================
# Repair
# ============================================================================
set all_slew_margin           35
set all_cap_margin            20


# ============================================================================
# Route
# ============================================================================
# Areas in um whose held nets give way as well. West of the register file
# one met1 passage left the LOCK_MISSES register's net and its repair
# buffer shorted in every route round.
set all_release_areas {
  {3228.0 505.0 3236.0 510.0}
}
set all_route_seed            0
set all_route_rounds          3
