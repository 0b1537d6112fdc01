# ============================================================================
# func_fast.sdc : functional mode constraints of the 90 MHz grade
# ============================================================================

# core_clk runs at 90 MHz (11.111 ns). axi_aclk stays core_clk divided by 2
# (22.222 ns), and ddc_clk stays 40 MHz, as func.sdc sets them.
set core_period_ns 11.111

# Crossings are bounded by one core_clk period of this grade.
set cdc_bound 11.111

# Port budgets outside the block, in the shares of the 75 MHz grade: soft
# symbols and lock flags 40% of the core period rounded down to 10 ps, AXI
# ports half the axi_aclk period rounded down to 0.1 ns, scan ports of the
# core chains 40% of the core period rounded down to 10 ps. The AXI chain's
# scan ports keep the 75 MHz grade's outside share of 40.13% (10.7 of
# 26.666 ns), which 8.92 of 22.222 ns holds and 8.88 ns would shrink.
# The ECO revision's constraints set a wider symbol budget before sourcing
# this file.
if {![info exists symbol_output_ns]} {
  set symbol_output_ns 4.44
}
set axi_port_ns       11.1
set core_scan_port_ns 4.44
set axi_scan_port_ns  8.92

source [file join [file dirname [info script]] func.sdc]
