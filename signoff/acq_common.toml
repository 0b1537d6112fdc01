# ============================================================================
# acq_common.toml : sign-off settings shared by both revisions
# ============================================================================
# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit ships typical Liberty only. The slow and fast views are copies
# scaled by the standard cells' delay ratio, written by make views.
[[macro]]
name        = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef         = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib.slow    = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib"
lib.typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_tt_025C_1v80.lib"
lib.fast    = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib"
model       = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name        = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef         = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib.slow    = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib"
lib.typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib"
lib.fast    = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib"
model       = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_aresetn", "ddc_rst_n"]
modes  = ["func"]
reason = "each reset pin is sampled by the two flops of reset_sync in its own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_aresetn", "ddc_rst_n"]
modes  = ["shift"]
reason = "test_mode takes the reset pins past their synchronizers to every clear, and the tester holds them still while it shifts"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is set before a test starts and held for all of it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_cdc.write_gray_q*", "u_sample_cdc.read_gray_q*"]
reason = "Gray-coded FIFO pointers, one bit into each sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_cdc.ddc_up_q", "u_sample_cdc.core_up_q",
          "u_sample_cdc.core_down_ack_q", "u_sample_cdc.ddc_down_ack_q"]
reason = "up flags and their acknowledgements, levels that change once for each reset"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_cdc.storage_q*"]
reason = "FIFO words, read only after the write pointer has passed its synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]",
          "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "the registers are 32-bit words, so the byte offset is ignored, and the interface ignores the protection bits"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Scan ports in functional mode, where scan_en holds them off: 40% of the
# period of their chain's clock outside the block, as for the other ports.
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]",
             "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]"]
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name      = ["scan_in[6]", "scan_out[6]"]
modes     = ["func"]
input_ns  = [0.0, 10.7]
output_ns = [0.0, 10.7]

[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Figures from make sram-slew on run K (commit 4cafd5c). Every address pin
# of port 0 is over the limit at every corner. The mask pins are tied off
# and meet the limit at every corner (0.002 ns at worst), so they are not
# listed. Port 1's address pins are tied off by cells up to 100 fF of wire
# away, and 6 of them reach up to 0.103 ns. A driver beside the pin meets
# the limit at the typical and fast corners with up to 12 fF and 30 fF of
# wire.
[[timing.macro_pin]]
name   = ["g_bank*.bank_*.u_sram/addr0*", "g_bank*.bank_*.u_sram/addr1*",
          "u_metric.u_sram/addr0*", "u_metric.u_sram/addr1*"]
reason = "the SRAM views limit these pins to 0.04 ns of slew. On run K the worst address pin has 0.515, 0.326 and 0.237 ns at the slow, typical and fast corners, on 0.031, 0.029 and 0.028 pF. At those loads the kit's best driver gives 0.078, 0.049 and 0.036 ns, and at the slow corner no cell meets 0.04 ns even beside the pin with no wire (buf_12 gives 0.044 ns)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
