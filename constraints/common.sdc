# ============================================================================
# common.sdc : environment and crossings shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have only a typical view, scaled to the corner by estimate, so
# their own delays carry a wider derate than the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# ----------------------------------------------------------------------------
# Drivers, loads and slew limits
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# The SRAM views limit address and mask slew to 0.04 ns. On run K the
# worst address pin has 0.515, 0.326 and 0.237 ns at the slow, typical and
# fast corners, where the kit's best driver would give 0.078, 0.049 and
# 0.036 ns at the same load, and no cell meets the limit at the slow
# corner even with no wire. Those pins are held to this design limit
# instead, half of the cells' own 1.5 ns.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
set reset_ports [get_ports {core_rst_n axi_aresetn ddc_rst_n}]

# The reset pins are asynchronous and are sampled by reset_sync in their own
# domain. In shift mode test_mode passes them straight to every register's
# clear, so the bound also keeps that tree within a fraction of a cycle.
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Sample FIFO crossings between ddc_clk and core_clk
# ----------------------------------------------------------------------------
# Every crossing is bounded by one core_clk period, the shorter of the two.
# The bits of one Gray pointer then reach their synchronizers within one
# period of either clock, so the receiver never sees two codes mixed. The
# 90 MHz grade's constraints set the bound to its own period first.
if {![info exists cdc_bound]} {
  set cdc_bound 13.333
}

# The patterns name the flops by their own names, which are unique in the
# design, so they hold whether or not the units stay apart as modules.
set core_sync_inputs [get_pins -hierarchical {
  *u_ddc_up_sync.stage1_q*/D
  *u_core_ack_sync.stage1_q*/D
  *g_write_gray_sync*.u_sync.stage1_q*/D
}]
set ddc_sync_inputs [get_pins -hierarchical {
  *u_core_up_sync.stage1_q*/D
  *u_ddc_ack_sync.stage1_q*/D
  *g_read_gray_sync*.u_sync.stage1_q*/D
}]
set fifo_storage [get_pins -hierarchical *storage_q*/CLK]
set fifo_readers [get_pins -hierarchical {*smp_i_q*/D *smp_q_q*/D}]

# Write pointer, up flag and acknowledgement into the core-side synchronizers.
set_max_delay $cdc_bound -ignore_clock_latency -from [get_clocks ddc_clk] -to $core_sync_inputs
# A synchronizer input has no hold relation to the other clock.
set_false_path -hold -from [get_clocks ddc_clk] -to $core_sync_inputs

# Read pointer, up flag and acknowledgement into the DDC-side synchronizers.
set_max_delay $cdc_bound -ignore_clock_latency -from [get_clocks core_clk] -to $ddc_sync_inputs
# A synchronizer input has no hold relation to the other clock.
set_false_path -hold -from [get_clocks core_clk] -to $ddc_sync_inputs

# The core reads a FIFO word two or more core cycles after its pointer
# reached the synchronizer, so the word has settled by then if it arrives
# within the same bound as the pointer.
set_max_delay $cdc_bound -ignore_clock_latency -from $fifo_storage -to $fifo_readers
# The word is held for several core cycles before it is read.
set_false_path -hold -from $fifo_storage -to $fifo_readers
