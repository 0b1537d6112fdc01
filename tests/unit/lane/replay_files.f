rtl/replay_bus.sv
tests/unit/lane/tb_replay_bus.sv
