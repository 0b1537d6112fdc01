# acq: the specification's limits for the base revision of the block

kind = "block"
kit = "sky130hd"
cells = 76000                    # twice the planned 38,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 10.0 }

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
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 26.667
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

[[timing.port]]
name = ["ddc_i", "ddc_q", "ddc_valid"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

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
figure = "die_area_um2"          # the outline fixed at RTL freeze: 46% utilization, about 3:1
min = 4200000
max = 4214000
