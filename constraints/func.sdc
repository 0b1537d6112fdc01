# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The 90 MHz grade's constraints set their own period and budgets before
# sourcing this file.
if {![info exists core_period_ns]} {
  set core_period_ns 13.333
}
create_clock -name core_clk -period $core_period_ns [get_ports core_clk]

# axi_aclk is core_clk divided by 2 outside the block, rising with a rising
# core_clk edge.
create_generated_clock -name axi_aclk -source [get_ports core_clk] -divide_by 2 [get_ports axi_aclk]

create_clock -name ddc_clk -period 25.0 [get_ports ddc_clk]

source [file join [file dirname [info script]] common.sdc]

# axi_aclk reaches its pin up to 0.3 ns after the core_clk edge. The 0.3 ns
# is added to the uncertainty of the crossings that a late axi_aclk makes
# worse: setup from axi_aclk and hold into it.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_aclk] -setup 0.4
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_aclk] -hold  0.35
set_clock_uncertainty -from [get_clocks axi_aclk] -to [get_clocks core_clk] -setup 0.7
set_clock_uncertainty -from [get_clocks axi_aclk] -to [get_clocks core_clk] -hold  0.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode keeps the reset synchronizers and the SRAM selects in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode keeps every scan flop on its data input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Sample input and soft-symbol budgets outside the block. The ECO
# revision's constraints set tighter ones before sourcing this file.
if {![info exists sample_input_ns]} {
  set sample_input_ns 10.0
}
if {![info exists symbol_output_ns]} {
  set symbol_output_ns 5.3
}
# AXI4-Lite ports and the scan ports of the core and AXI chains
if {![info exists axi_port_ns]} {
  set axi_port_ns 13.3
}
if {![info exists core_scan_port_ns]} {
  set core_scan_port_ns 5.3
}
if {![info exists axi_scan_port_ns]} {
  set axi_scan_port_ns 10.7
}

# Sample input
set ddc_outside [at_mean_arrival ddc_clk]
set sample_inputs [get_ports {ddc_i* ddc_q* ddc_valid}]
set_input_delay {*}$ddc_outside -max $sample_input_ns $sample_inputs
set_input_delay {*}$ddc_outside -min 0.0  $sample_inputs

# Soft symbols and lock flags
set core_outside [at_mean_arrival core_clk]
set symbol_outputs [get_ports sym_*]
set_output_delay {*}$core_outside -max $symbol_output_ns $symbol_outputs
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs

# AXI4-Lite
set axi_outside [at_mean_arrival axi_aclk]
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_outside -max $axi_port_ns $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0  $axi_inputs
set_output_delay {*}$axi_outside -max $axi_port_ns $axi_outputs
set_output_delay {*}$axi_outside -min 0.0  $axi_outputs

# Scan ports
# Chains 0 to 5 are clocked by core_clk, chain 6 by axi_aclk and chain 7 by
# ddc_clk. scan_en holds them off here, and they get 40% of their clock's
# period outside, the same share as the functional ports.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_outside -max $core_scan_port_ns $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_port_ns $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set_input_delay  {*}$axi_outside -max $axi_scan_port_ns [get_ports {scan_in[6]}]
set_input_delay  {*}$axi_outside -min 0.0  [get_ports {scan_in[6]}]
set_output_delay {*}$axi_outside -max $axi_scan_port_ns [get_ports {scan_out[6]}]
set_output_delay {*}$axi_outside -min 0.0  [get_ports {scan_out[6]}]

set_input_delay  {*}$ddc_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ddc_outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$ddc_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ddc_outside -min 0.0  [get_ports {scan_out[7]}]
