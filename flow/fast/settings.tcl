# ============================================================================
# settings.tcl : layout settings of the 90 MHz grade
# ============================================================================
# The grade keeps the 75 MHz grade's outline, edges, pin sides, power grid,
# scan, clock gates and clock tree plan, so it starts from that grade's
# settings and changes only what follows from its own period, its own build
# folder and the spares designed into the spare stage.

source flow/settings.tcl

# ============================================================================
# Design and views
# ============================================================================
set build_dir                 build/fast/flow
# A trial run may take another folder (make FAST_BUILD=...)
if {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne ""} {
  set build_dir $::env(FLOW_DIR)
}
set report_dir                $build_dir/reports

# ============================================================================
# Floorplan
# ============================================================================
# The band stays at the 75 MHz grade's 247.26 um, so that the die is the
# same 3552.58 x 1185.92 um outline. Utilization then follows from the
# grade's netlist, and the floorplan check bounds it from above instead of
# holding it to the 46% start (specification, section "Floorplan and
# utilization" of the 90 MHz grade).
set check_utilization_max     0.47

# The west pins take exactly the tracks of the 75 MHz grade (run R: 562.70
# to 654.50 um, 136 pins one met3 track apart), so that both grades drop
# into the same slot. Left free, the pin placer put the group 31.28 um
# higher on the grade's netlist.
set floor_band_pin_span_um    {562.60 654.60}

# ============================================================================
# Spare cells
# ============================================================================
# The islands of the 75 MHz grade, and the additions that its all-layer lock
# miss change (release 1.3) had to make after routing, designed in here: one
# island beside each lock detector and beside the register file, within
# 50 um of its anchor, with a base kit and a buf_4 and a buf_8, and a buf_4
# and a buf_8 in every east and corner island.
set spare_anchor_islands {
  carrier  {u_track_loop.u_carrier_lock.lock$_DFFE_PP0P_}         {0 -30}
  timing   {u_track_loop.u_timing_lock.lock$_DFFE_PP0P_}          {0 -30}
  regs     {u_axi_regs.u_registers.holdoff_q[0]$_DFFE_PP0P_}       {20 -20}
}
set spare_anchor_extra {
  sky130_fd_sc_hd__buf_4      1
  sky130_fd_sc_hd__buf_8      1
}
set spare_anchor_limit_um     50.0
set spare_strong_regions      {east corner}
set spare_strong_cells {
  sky130_fd_sc_hd__buf_4      1
  sky130_fd_sc_hd__buf_8      1
}

# ============================================================================
# Reports that name the build folder
# ============================================================================
set scan_report               $report_dir/scan_chains.rpt
set spare_report              $report_dir/spares.rpt
set cts_report                $report_dir/clock_tree.rpt
set grt_congestion_report     $report_dir/congestion.rpt
set route_drc_report          $report_dir/route_drc.rpt
set route_antenna_report      $report_dir/route_antenna.rpt

# ============================================================================
# Placement
# ============================================================================
# The sample pins' wires run 473 um from the north gap to the band. With
# their loads in the band, ddc_i[5] reached 0.782 ns of slew at the slow
# corner in run X6, over the 0.75 ns limit, so each pin's load stands on the
# gap's rows under it.
set place_port_pull_pins      {ddc_i* ddc_q* ddc_valid}

# ============================================================================
# Clock tree
# ============================================================================
# The south-east corner's tap carries the track loop, 1,564 clock sinks,
# and its arrival sets the target of every other tap. Aimed at the tree
# builder's default slew of 162.8 ps, that tree took clkinv_8 leaves of
# about 15 sinks on this grade's placement and ended 131 ps later than in
# run R. Aimed at 0.14 ns, the slew that run R's corner tree reached, it
# ends within 10 ps of run R's. The aim holds for every tree, because a
# sharper corner tree alone led the repair after the tree to 12,000 upsized
# cells and 5,693 tracks of global-route overflow (run U1).
set cts_leaf_slew_ns          0.14

# The metric gate stands in the east region, beyond the lanes, where the
# nearest trunk nets are the corner branch's. Hung straight on those nets
# in the first trial, its spur and those of two more gates made the corner
# tap 125 ps later, and every tap followed it. Lane 4's gate stands just
# east of that branch's first inverter. Left to the balancing, it ended on
# the branch's net with no feeder, 0.25 ns after the free registers'
# middle, and set the insertion delay (3.520 ns at the slow corner, run
# X7), so it is fed from the straight trunk as well.
set cts_east_gate_x_um        2700.0

# ============================================================================
# Global route
# ============================================================================
# The grade is denser than run R, the densest layout routed on this
# outline, so its kept global route may end no more over capacity than run
# R's 4,014 tracks (specification, section "Floorplan and utilization" of
# the 90 MHz grade), with 5% more for the clock tree's sharper aim. Run U
# ends 182 tracks over run R's. Edges that carry clock nets hold 1,582
# tracks of its overflow against 1,324 in run T, most of the rise lies in
# the band between x = 500 and 1500 um, where run R's overflow lies too,
# and its detailed route ended with no marker.
set grt_overflow_max          4215

# ============================================================================
# Timing
# ============================================================================
set timing_sdc                constraints/func_fast.sdc

# ============================================================================
# Detailed route
# ============================================================================
# The routed repair keeps 20% of the slew and capacitance limits in hand,
# not 10%. In run T the flow's extraction read an SRAM address pin at
# 0.652 ns where sign-off read 0.774 ns against 0.75, a gap of 16%.
set route_repair_slew_margin  20

# ============================================================================
# Finish
# ============================================================================
# dont_touch on the clock network and the spares in the final database, so
# that an ECO on it leaves them alone (design review finding A7)
set finish_hold_clock_and_spares  1
set finish_hold_clock_ports       {core_clk axi_aclk ddc_clk}

# ============================================================================
# Hand-off views
# ============================================================================
set handoff_sdc               constraints/func_fast.sdc
set handoff_dir               $build_dir/handoff
set handoff_sdc_dir           $build_dir/views_sdc
