// ============================================================================
// acq_tb.f : sources of the top-level testbench
// ============================================================================
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/sincos_table.sv
rtl/derotator.sv
rtl/rrc_filter.sv
rtl/sample_cdc.sv
rtl/capture_ram.sv
rtl/capture_ctrl.sv
rtl/replay_bus.sv
rtl/grid_lane.sv
rtl/metric_ram.sv
rtl/search_ctrl.sv
rtl/track_nco.sv
rtl/carrier_detector.sv
rtl/timing_interpolator.sv
rtl/timing_recovery.sv
rtl/lock_detector.sv
rtl/soft_quantizer.sv
rtl/track_loop.sv
rtl/axi_channel.sv
rtl/register_file.sv
rtl/axi_regs.sv
rtl/acq.sv
tb/models/sky130_fd_sc_hd__sdlclkp_2.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/reset_model.sv
tb/axi_protocol_checker.sv
tb/axi_master.sv
tb/sample_driver.sv
tb/symbol_monitor.sv
tb/acq_tb.sv
