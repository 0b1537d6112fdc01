# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# The tester drives axi_aclk at the core_clk rate and in phase with it, so
# the two domains stay timed together as in functional mode.
create_generated_clock -name axi_aclk -source [get_ports core_clk] -divide_by 1 [get_ports axi_aclk]

create_clock -name ddc_clk -period 40.0 [get_ports ddc_clk]

# Every clock runs at 40 ns in shift, in both grades, so both take this one
# file and one crossing bound. It stays at the 75 MHz core period: a third
# of a shift cycle, far inside the 40 ns that the synchronizers may settle in.
set cdc_bound 13.333

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds the test bypasses on for the whole test.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Chains 0 to 5 are clocked by core_clk, chain 6 by axi_aclk and chain 7 by
# ddc_clk. Every port has 16 ns of the 40 ns period outside the block.
source /opt/signoff/sdc.tcl

# core_clk ports
set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {sym_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_outside -max 16.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# axi_aclk ports
set axi_outside [at_mean_arrival axi_aclk]
set axi_inputs  [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {scan_in[6]}]]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports {scan_out[6]}]]
set_input_delay  {*}$axi_outside -max 16.0 $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0  $axi_inputs
set_output_delay {*}$axi_outside -max 16.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0  $axi_outputs

# ddc_clk ports
set ddc_outside [at_mean_arrival ddc_clk]
set ddc_inputs  [get_ports {ddc_i* ddc_q* ddc_valid scan_in[7]}]
set ddc_outputs [get_ports {scan_out[7]}]
set_input_delay  {*}$ddc_outside -max 16.0 $ddc_inputs
set_input_delay  {*}$ddc_outside -min 0.0  $ddc_inputs
set_output_delay {*}$ddc_outside -max 16.0 $ddc_outputs
set_output_delay {*}$ddc_outside -min 0.0  $ddc_outputs
