# acq_eco: the specification's limits for the ECO revision of the block,
# on top of those of the base revision, which it includes after this file

# Sample input and soft symbols with the decoder at the east end
[[timing.port]]
name = ["ddc_i", "ddc_q", "ddc_valid"]
modes = ["func"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 7.3]
