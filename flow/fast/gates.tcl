# ============================================================================
# gates.tcl : layout settings of the 90 MHz grade with gated macro clocks
# ============================================================================
# The grade's settings, and the north sample pins' loads beside the pins.
# In the first layout of the gated design the 470 um wire from those pins
# to the band reached 0.782 ns of slew at the slow corner, over the 0.75 ns
# limit, where run U's stayed under it with smaller loads.

source flow/fast/settings.tcl

set place_port_pull_pins      {ddc_i* ddc_q* ddc_valid}

# Lane 4's gate stands just east of the corner branch's first inverter. Left
# to the balancing, it ended on that branch's net with no feeder, 0.25 ns
# after the free registers' middle, and set the insertion delay (3.520 ns at
# the slow corner). It is fed from the straight trunk like the metric gate.
set cts_east_gate_x_um        2700.0
