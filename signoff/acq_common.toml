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
# Figures from make sram-slew on run R. Every address pin of port 0 is over
# the limit at every corner. The mask pins and port 1's address pins are
# tied off and meet the limit at every corner (0.006 ns at worst), so they
# are not listed. A driver beside the pin meets the limit at the typical
# and fast corners with up to 12 fF and 31 fF of wire.
[[timing.macro_pin]]
name   = ["g_bank*.bank_*.u_sram/addr0*", "u_metric.u_sram/addr0*"]
reason = "the SRAM views limit these pins to 0.04 ns of slew. On run R the worst address pin has 0.433, 0.252 and 0.179 ns at the slow, typical and fast corners, on 0.041, 0.022 and 0.021 pF. At those loads the kit's best driver gives 0.084, 0.043 and 0.031 ns, and at the slow corner no cell meets 0.04 ns even beside the pin with no wire (buf_12 gives 0.044 ns)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
# The chip feeds each met5 strap at its east and west ends alone, where its
# own straps abut the block's at the outline, so the grid is fed there: a
# point 0.8 um inside the outline at both ends of every strap, the points
# that scripts/ir_feed.py writes to power_sources.toml for this grid.
sources.VDD = [
  ["met5", 0.800, 1153.280], ["met5", 3551.780, 1153.280],
  ["met5", 0.800, 1126.080], ["met5", 3551.780, 1126.080],
  ["met5", 0.800, 1098.880], ["met5", 3551.780, 1098.880],
  ["met5", 0.800, 1071.680], ["met5", 3551.780, 1071.680],
  ["met5", 0.800, 1044.480], ["met5", 3551.780, 1044.480],
  ["met5", 0.800, 1017.280], ["met5", 3551.780, 1017.280],
  ["met5", 0.800, 990.080], ["met5", 3551.780, 990.080],
  ["met5", 0.800, 962.880], ["met5", 3551.780, 962.880],
  ["met5", 0.800, 935.680], ["met5", 3551.780, 935.680],
  ["met5", 0.800, 908.480], ["met5", 3551.780, 908.480],
  ["met5", 0.800, 881.280], ["met5", 3551.780, 881.280],
  ["met5", 0.800, 854.080], ["met5", 3551.780, 854.080],
  ["met5", 0.800, 826.880], ["met5", 3551.780, 826.880],
  ["met5", 0.800, 799.680], ["met5", 3551.780, 799.680],
  ["met5", 0.800, 772.480], ["met5", 3551.780, 772.480],
  ["met5", 0.800, 745.280], ["met5", 3551.780, 745.280],
  ["met5", 0.800, 718.080], ["met5", 3551.780, 718.080],
  ["met5", 0.800, 690.880], ["met5", 3551.780, 690.880],
  ["met5", 0.800, 663.680], ["met5", 3551.780, 663.680],
  ["met5", 0.800, 636.480], ["met5", 3551.780, 636.480],
  ["met5", 0.800, 609.280], ["met5", 3551.780, 609.280],
  ["met5", 0.800, 582.080], ["met5", 3551.780, 582.080],
  ["met5", 0.800, 554.880], ["met5", 3551.780, 554.880],
  ["met5", 0.800, 527.680], ["met5", 3551.780, 527.680],
  ["met5", 0.800, 500.480], ["met5", 3551.780, 500.480],
  ["met5", 0.800, 473.280], ["met5", 3551.780, 473.280],
  ["met5", 0.800, 446.080], ["met5", 3551.780, 446.080],
  ["met5", 0.800, 418.880], ["met5", 3551.780, 418.880],
  ["met5", 0.800, 391.680], ["met5", 3551.780, 391.680],
  ["met5", 0.800, 364.480], ["met5", 3551.780, 364.480],
  ["met5", 0.800, 337.280], ["met5", 3551.780, 337.280],
  ["met5", 0.800, 310.080], ["met5", 3551.780, 310.080],
  ["met5", 0.800, 282.880], ["met5", 3551.780, 282.880],
  ["met5", 0.800, 255.680], ["met5", 3551.780, 255.680],
  ["met5", 0.800, 228.480], ["met5", 3551.780, 228.480],
  ["met5", 0.800, 201.280], ["met5", 3551.780, 201.280],
  ["met5", 0.800, 174.080], ["met5", 3551.780, 174.080],
  ["met5", 0.800, 146.880], ["met5", 3551.780, 146.880],
  ["met5", 0.800, 119.680], ["met5", 3551.780, 119.680],
  ["met5", 0.800, 92.480], ["met5", 3551.780, 92.480],
  ["met5", 0.800, 65.280], ["met5", 3551.780, 65.280],
  ["met5", 0.800, 38.080], ["met5", 3551.780, 38.080]
]
sources.VSS = [
  ["met5", 0.800, 1166.880], ["met5", 3551.780, 1166.880],
  ["met5", 0.800, 1139.680], ["met5", 3551.780, 1139.680],
  ["met5", 0.800, 1112.480], ["met5", 3551.780, 1112.480],
  ["met5", 0.800, 1085.280], ["met5", 3551.780, 1085.280],
  ["met5", 0.800, 1058.080], ["met5", 3551.780, 1058.080],
  ["met5", 0.800, 1030.880], ["met5", 3551.780, 1030.880],
  ["met5", 0.800, 1003.680], ["met5", 3551.780, 1003.680],
  ["met5", 0.800, 976.480], ["met5", 3551.780, 976.480],
  ["met5", 0.800, 949.280], ["met5", 3551.780, 949.280],
  ["met5", 0.800, 922.080], ["met5", 3551.780, 922.080],
  ["met5", 0.800, 894.880], ["met5", 3551.780, 894.880],
  ["met5", 0.800, 867.680], ["met5", 3551.780, 867.680],
  ["met5", 0.800, 840.480], ["met5", 3551.780, 840.480],
  ["met5", 0.800, 813.280], ["met5", 3551.780, 813.280],
  ["met5", 0.800, 786.080], ["met5", 3551.780, 786.080],
  ["met5", 0.800, 758.880], ["met5", 3551.780, 758.880],
  ["met5", 0.800, 731.680], ["met5", 3551.780, 731.680],
  ["met5", 0.800, 704.480], ["met5", 3551.780, 704.480],
  ["met5", 0.800, 677.280], ["met5", 3551.780, 677.280],
  ["met5", 0.800, 650.080], ["met5", 3551.780, 650.080],
  ["met5", 0.800, 622.880], ["met5", 3551.780, 622.880],
  ["met5", 0.800, 595.680], ["met5", 3551.780, 595.680],
  ["met5", 0.800, 568.480], ["met5", 3551.780, 568.480],
  ["met5", 0.800, 541.280], ["met5", 3551.780, 541.280],
  ["met5", 0.800, 514.080], ["met5", 3551.780, 514.080],
  ["met5", 0.800, 486.880], ["met5", 3551.780, 486.880],
  ["met5", 0.800, 459.680], ["met5", 3551.780, 459.680],
  ["met5", 0.800, 432.480], ["met5", 3551.780, 432.480],
  ["met5", 0.800, 405.280], ["met5", 3551.780, 405.280],
  ["met5", 0.800, 378.080], ["met5", 3551.780, 378.080],
  ["met5", 0.800, 350.880], ["met5", 3551.780, 350.880],
  ["met5", 0.800, 323.680], ["met5", 3551.780, 323.680],
  ["met5", 0.800, 296.480], ["met5", 3551.780, 296.480],
  ["met5", 0.800, 269.280], ["met5", 3551.780, 269.280],
  ["met5", 0.800, 242.080], ["met5", 3551.780, 242.080],
  ["met5", 0.800, 214.880], ["met5", 3551.780, 214.880],
  ["met5", 0.800, 187.680], ["met5", 3551.780, 187.680],
  ["met5", 0.800, 160.480], ["met5", 3551.780, 160.480],
  ["met5", 0.800, 133.280], ["met5", 3551.780, 133.280],
  ["met5", 0.800, 106.080], ["met5", 3551.780, 106.080],
  ["met5", 0.800, 78.880], ["met5", 3551.780, 78.880],
  ["met5", 0.800, 51.680], ["met5", 3551.780, 51.680],
  ["met5", 0.800, 24.480], ["met5", 3551.780, 24.480]
]
