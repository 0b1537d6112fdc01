# ============================================================================
# settings.tcl : layout settings of the block, by stage
# ============================================================================

# ============================================================================
# Design and views
# ============================================================================
set design_top                acq
set build_dir                 build/flow
set report_dir                $build_dir/reports
set thread_count              4

set platform_dir              $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef                  $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef                  $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib                  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set kit_macro_dir             $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set view_dir                  build/views
set bank_master               sky130_sram_2kbyte_1rw1r_32x512_8
set metric_master             sky130_sram_1kbyte_1rw1r_32x256_8

# The run-time views with antenna values and slow-corner timing are used
# where synthesis has written them, else the kit's own LEF and typical
# Liberty. The flow's Liberty copy lacks the address pins' 0.04 ns slew
# limit, which no cell meets.
set view_slow_suffix          _ss_100C_1v60_flow

# ============================================================================
# Floorplan
# ============================================================================
# Utilization is the standard-cell area after scan replacement, taps
# excluded, over the row area outside the macros, their halos and the
# soft-blocked channels, margins and gaps. With A the cell area, u the
# target, W the core width, S the south-east region below the band and M
# the strip below the shorter metric macro,
#
#   band = (A / u - S - M) / W
#
# Of the heights at which the north row's top edge lands on the macro grid,
# the one whose whole rows give the utilization nearest the target is taken. floorplan.tcl computes it and writes the figures to
# reports/floorplan_band.rpt. A number here fixes the band once the RTL
# is frozen; "derive" recomputes it from each netlist. The band is fixed
# at the value that "derive" gave for the frozen RTL: 512,891.90 um2 of
# cells after scan replacement, 242.90 um derived, 247.26 um on the grid.
set floor_utilization         0.46
set floor_band_um             247.26
set floor_channel_um          20.0
set floor_margin_um           40.0
set floor_gap_um              60.0
set floor_halo_um             20.0
set floor_core_space_x_um     10.12
set floor_core_space_y_um     10.88

# SRAM columns routed best with each top edge a little above a multiple of
# 6.9 um, so both rows are moved onto that grid.
set floor_macro_grid_um       6.9
set floor_macro_top_offset_um 1.2
set floor_north_orient        R0
set floor_south_orient        MX

set floor_pin_order           flow/pin_order_base.txt
set floor_pin_layer_h         met3
set floor_pin_layer_v         met2
set floor_pin_min_distance    1
set floor_symbol_span_um      200.0

set tap_master                sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance_um           14

# ============================================================================
# Power grid
# ============================================================================
set pdn_power_net             VDD
set pdn_ground_net            VSS
set pdn_rail_width_um         0.48
set pdn_met4_width_um         1.6
set pdn_met4_pitch_um         27.14
set pdn_met4_offset_um        13.57
set pdn_met5_width_um         1.6
set pdn_met5_pitch_um         27.2
set pdn_met5_offset_um        13.6
set pdn_macro_halo_um         2.0

# ============================================================================
# Scan
# ============================================================================
# Mux-D twin of each flop that synthesis may use. A flop master missing
# here stops scan replacement.
set scan_twins {
  sky130_fd_sc_hd__dfxtp_1    sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2    sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4    sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1    sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2    sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4    sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1    sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2    sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4    sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfrtn_1    sky130_fd_sc_hd__sdfrtn_1
  sky130_fd_sc_hd__dfrbp_1    sky130_fd_sc_hd__sdfrbp_1
  sky130_fd_sc_hd__dfrbp_2    sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__dfsbp_1    sky130_fd_sc_hd__sdfsbp_1
  sky130_fd_sc_hd__dfsbp_2    sky130_fd_sc_hd__sdfsbp_2
  sky130_fd_sc_hd__dfxbp_1    sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2    sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__dfbbp_1    sky130_fd_sc_hd__sdfbbp_1
  sky130_fd_sc_hd__dfbbn_1    sky130_fd_sc_hd__sdfbbn_1
  sky130_fd_sc_hd__dfbbn_2    sky130_fd_sc_hd__sdfbbn_2
  sky130_fd_sc_hd__edfxtp_1   sky130_fd_sc_hd__sedfxtp_1
  sky130_fd_sc_hd__edfxbp_1   sky130_fd_sc_hd__sedfxbp_1
}
set scan_flop_pattern         {sky130_fd_sc_hd__*df*}
set scan_enable_port          scan_en
set scan_test_port            test_mode
set scan_in_port              scan_in
set scan_out_port             scan_out
set scan_out_gate             sky130_fd_sc_hd__and2_2

# Chains by clock, in the order of scan_in and scan_out bits.
set scan_chains {
  core_clk  6
  axi_aclk  1
  ddc_clk   1
}
set scan_report               $report_dir/scan_chains.rpt

# ============================================================================
# Placement
# ============================================================================
set route_signal_layers       met1-met4
set route_clock_layers        met3-met4
set place_density             0.58
set place_timing_driven       1
set place_routability_driven  0
set place_pad_conb_sites      1
set place_dout_shift_um       10.0
set place_gate_shift_um       50.0

# Unit regions along the band. A cell of a unit is held to its box, and
# free cells may still use the box, so that clock and repair buffers find
# room beside their drivers. Nets of more pins than the cone fanout end a
# unit's input cone, which keeps resets and broadcasts free.
set region_type               INCLUSIVE
set region_west_um            250.0
set region_cone_fanout        40
set region_max_density        0.70

# Port buffers. The clock inputs meet their trees' first cells instead.
set port_buffer_cell          sky130_fd_sc_hd__buf_2
# Input pins whose single load is put beside them (none in this grade)
set place_port_pull_pins      {}
set place_port_drop_um        10.0
set port_buffer_skip          {core_clk axi_aclk ddc_clk}

# Design repair keeps this share of the slew and capacitance limits in
# hand before routing, for the extracted wires being heavier than the
# estimates (percent).
set repair_slew_margin        20
set repair_cap_margin         10

# ============================================================================
# Spare cells
# ============================================================================
# One island's cells. The flops are scan flops of the kinds the units use,
# and the tie cell is the island's own.
set spare_island {
  sky130_fd_sc_hd__sdfrtp_1   3
  sky130_fd_sc_hd__sdfxtp_1   1
  sky130_fd_sc_hd__sedfxtp_1  1
  sky130_fd_sc_hd__nand2_1    2
  sky130_fd_sc_hd__nor2_1     2
  sky130_fd_sc_hd__a21oi_1    1
  sky130_fd_sc_hd__o21ai_1    1
  sky130_fd_sc_hd__mux2_1     2
  sky130_fd_sc_hd__xor2_1     2
  sky130_fd_sc_hd__inv_1      2
  sky130_fd_sc_hd__buf_2      2
}
set spare_tie                 sky130_fd_sc_hd__conb_1
set spare_clock_port          core_clk

# Islands of each region, as columns and rows of an even grid over its box.
# A region of one row alternates its islands between a quarter and three
# quarters of its height, off the clock trunk on the centre line.
set spare_grid {
  west    3 1
  east    4 2
  corner  4 2
  lane_0  2 1
  lane_1  2 1
  lane_2  2 1
  lane_3  2 1
  lane_4  2 1
}
set spare_row_um              20.0
set spare_report              $report_dir/spares.rpt

# ============================================================================
# Timing
# ============================================================================
set timing_sdc                constraints/func.sdc
# The flow leaves the test ports free of the functional case analysis, so
# that it times and repairs the paths of shift mode in the same run: the
# reset bypasses, the scan enable's tree and the shift paths' hold. The
# sign-off modes hold them again.
set flow_free_ports           {test_mode scan_en}
set check_async_ports         {core_rst_n axi_aresetn ddc_rst_n}
set check_async_endpoints     {u_core_rst.stage1_q*/D u_axi_rst.stage1_q*/D u_ddc_rst.stage1_q*/D}
# With the test ports free, the scan enables of the flops and the test
# enables of the clock gates are endpoints that no clock times: the ports
# have no input delay, being static in each mode.
set check_test_endpoints      {*/SCE}

# ============================================================================
# Floorplan check
# ============================================================================
set check_utilization_points  1.0

# ============================================================================
# Corners
# ============================================================================
# The clock tree and later stages load both corners: setup is repaired at
# the slow one and hold at the fast one.
set fast_lib                  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set view_fast_suffix          _ff_n40C_1v95_flow
set typical_lib               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set view_typical_suffix       _tt_025C_1v80_flow
set rcx_dir                   $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_slow                  $rcx_dir/rules.openrcx.sky130A.max.calibre
set rcx_fast                  $rcx_dir/rules.openrcx.sky130A.min.calibre
set rcx_typical               $rcx_dir/rules.openrcx.sky130A.nom.calibre

# ============================================================================
# Clock tree
# ============================================================================
# core_clk runs on a trunk of large inverters from its pin to the middle of
# the band and splits there into taps along the centre line. The tree
# builder adds the leaves below each tap and each clock gate. At the slow
# corner clkinv_16 takes about half the delay of clkbuf_16 for one stage.
set cts_trunk_inverter        sky130_fd_sc_hd__clkinv_16
set cts_trunk_root_inverter   sky130_fd_sc_hd__clkinv_4
set cts_trunk_taps            4
set cts_trunk_repeat_um       1200.0
set cts_trunk_root_offset_um  8.0
set cts_max_skew_ns           0.3
# Leaf trees of clock inverters alone. With buffers as well, the tree
# builder's choice of cell per level moved a gated branch between 0.75 and
# 1.25 ns, which no feed could balance.
set cts_tree_cells            {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
                               sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set cts_report                $report_dir/clock_tree.rpt
# Slew that the leaf trees aim at, the tree builder's own where empty
set cts_leaf_slew_ns        {}

# Clock gates, one for each lane and each bank, none copied
set cts_gate_pattern          *dlclkp*

# Gate feeds from the trunk, with the delays that the balancing foretells
# a feed by. Each round measures the feeds it built.
set cts_gate_reach_um         600.0
# Gates east of this x hang on the corner branch, past the straight trunk
# (none in this grade)
set cts_east_gate_x_um        {}
set cts_east_feeder_inverter  sky130_fd_sc_hd__clkinv_16
set cts_feeder_first_inverter sky130_fd_sc_hd__clkinv_4
set cts_feeder_inverter       sky130_fd_sc_hd__clkinv_2
set cts_feed_delay_cell       sky130_fd_sc_hd__clkdlybuf4s15_1
set cts_feed_delays           4
set cts_feed_first_ns         0.12
set cts_feed_spur_ns_per_mm   0.35
set cts_feed_stage_ns         0.08
set cts_feed_delay_ns         0.4
set cts_balance_rounds        7

# Chains ahead of the leaf trees of early taps: delay cells and an
# inverter pair that drives the tree, with the delays that the first round
# foretells them by, and the longest chain. The pair adds about 0.21 ns and
# a clkbuf_2 0.19 ns at the slow corner. A clkbuf_16 driver (0.28 ns) and
# clkdlybuf4s15_2 delay cells (0.45 ns) left taps up to 0.11 ns past their
# target once the spares had moved the taps' own arrivals.
set cts_tap_delay_cell        sky130_fd_sc_hd__clkbuf_2
set cts_tap_delay_ns          0.18
set cts_tap_driver_cells      {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_16}
set cts_tap_driver_ns         0.15
set cts_tap_max_cells         7

# Delay chains at the pins of the other clocks, with the delay that the
# first round foretells a cell by
set cts_root_balanced_clocks  {axi_aclk ddc_clk}
set cts_root_delay_cell       sky130_fd_sc_hd__clkdlybuf4s50_2
set cts_root_delay_ns         0.5

# Repair after the tree. Without a setup margin the in-lane filter paths
# ended at +0.20 ns in sign-off, so repair keeps 0.45 ns in hand.
set repair_setup_margin_ns    0.45
set repair_hold_margin_ns     0.20

# ============================================================================
# Global route
# ============================================================================
# Signals stay on met1 to met4; met5 carries only the grid. The track
# count already leaves out the rails. Wires within one gcell and via pads
# take 0.29, 0.28, 0.14 and 0.10 of the free tracks in 90% of the band's
# gcells (scripts/measure_pin_access.py). Routed with those shares, the
# block lost 0.27 ns of setup slack for 16% less overflow, so the
# adjustments below stay.
set grt_layer_adjustments {
  met1  0.45
  met2  0.35
  met3  0.1
  met4  0.1
}
set grt_congestion_report     $report_dir/congestion.rpt
# Tracks over capacity that the kept global route may end with, none set
set grt_overflow_max          {}
set antenna_diode             sky130_fd_sc_hd__diode_2
set antenna_ratio_margin      30
set antenna_iterations        5
# Rounds of diodes at the pins that the sign-off antenna check flags
set antenna_fix_rounds        3

# ============================================================================
# Detailed route
# ============================================================================
set route_detail_threads      8
set route_drc_report          $report_dir/route_drc.rpt
set route_antenna_report      $report_dir/route_antenna.rpt

# Repair on the extracted slow-corner wires: rounds, and the share of the
# slew and capacitance limits kept in hand there (percent)
set route_repair_rounds       3
set route_repair_slew_margin  10
# The flow's extraction reads the shift-mode reset bypass about 65 ps better
# than sign-off's, so the routed repair keeps more setup margin in hand.
set route_repair_setup_margin_ns 0.55

# ============================================================================
# Finish
# ============================================================================
set fill_cells {
  sky130_fd_sc_hd__fill_1
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_8
}

# ============================================================================
# Hand-off views
# ============================================================================
# Each Liberty view is written in a session with its own corner alone, from
# constraints without the input drivers, which would otherwise be counted
# into every arc.
set handoff_sdc               constraints/func.sdc
set handoff_dir               $build_dir/handoff
set handoff_sdc_dir           $build_dir/views_sdc
set handoff_corners {
  slow     ss_100C_1v60
  typical  tt_025C_1v80
  fast     ff_n40C_1v95
}
