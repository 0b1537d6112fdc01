rtl/grid_lane.sv
rtl/sincos_table.sv
rtl/derotator.sv
rtl/rrc_filter.sv
rtl/clock_gate.sv
tb/models/sky130_fd_sc_hd__sdlclkp_2.v
tests/unit/lane/tb_grid_lane.sv
