# acq_fast: the specification's limits for the 90 MHz grade of the block,
# base revision, on the outline of the 75 MHz grade

kind = "block"
kit = "sky130hd"
cells = 76000                    # twice the planned 38,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 10 mW for each active macro at 75 MHz, scaled with the access rate
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 12.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 12.0 }

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ddc_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Sample input: 40% of the DDC period, as in the 75 MHz grade
[[timing.port]]
name = ["ddc_i", "ddc_q", "ddc_valid"]
modes = ["func"]
input_ns = [0.0, 10.0]

# Soft symbols: 40% of the core period, rounded down as 5.3 ns was
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 4.44]

# AXI4-Lite: half the axi_aclk period, rounded down to 0.1 ns as 13.3 ns was
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 11.1]
output_ns = [0.0, 11.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[goal]]
figure = "bench_search_passes"   # a 32-bin search in the workload run
max = 8

[[goal]]
figure = "search_overhead_cycles"
value = "bench_search_cycles - 4096 * bench_search_passes"
max = 256

[[goal]]
figure = "die_area_um2"          # the outline of the 75 MHz grade, fixed at its RTL freeze
min = 4200000
max = 4214000
