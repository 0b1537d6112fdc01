rtl/capture_ctrl.sv
rtl/capture_ram.sv
rtl/metric_ram.sv
rtl/search_ctrl.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
rtl/clock_gate.sv
tests/unit/search/search_unit_tb.sv
tb/models/sky130_fd_sc_hd__sdlclkp_2.v
