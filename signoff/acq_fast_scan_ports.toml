# ============================================================================
# acq_fast_scan_ports.toml : scan port budgets of the 90 MHz grade
# ============================================================================
# Scan ports in functional mode, where scan_en holds them off: 40% of the
# period of their chain's clock outside the block, as for the other ports,
# rounded down to 10 ps. The AXI chain keeps the 75 MHz grade's share of
# 40.13%, so it takes 8.92 ns.
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]",
             "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]"]
modes     = ["func"]
input_ns  = [0.0, 4.44]
output_ns = [0.0, 4.44]

[[timing.port]]
name      = ["scan_in[6]", "scan_out[6]"]
modes     = ["func"]
input_ns  = [0.0, 8.92]
output_ns = [0.0, 8.92]

[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
