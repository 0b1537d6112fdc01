# ============================================================================
# pin_order.txt : edge pin order of the ECO revision
# ============================================================================
# Only the soft symbols and lock flags move. Every other pin keeps its place
# from the base revision's order.
# edge   span          pins in order, west to east or south to north
east     symbol_east   sym_carrier_lock sym_timing_lock sym_valid sym_i[5:0] sym_q[5:0]
