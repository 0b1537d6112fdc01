# acq_fast_eco: the specification's limits for the ECO revision of the
# 90 MHz grade, on top of those of the grade's base revision, which it
# includes after this file

# Sample input with the decoder at the east end: 50% of the DDC period
[[timing.port]]
name = ["ddc_i", "ddc_q", "ddc_valid"]
modes = ["func"]
input_ns = [0.0, 12.5]

# Soft symbols and lock flags on the east edge: 55% of the core period
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 6.11]
