# ============================================================================
# sources_helper.sdc : bad case, a hand-off SDC that sources the helper
# ============================================================================

current_design acq
create_clock -name ddc_clk -period 25.000000 [get_ports {ddc_clk}]
set_propagated_clock [get_clocks {ddc_clk}]

# Sample input
source /opt/signoff/sdc.tcl
set_input_delay 10.000000 {*}[at_mean_arrival ddc_clk] -max [get_ports {ddc_valid}]
set_input_delay 0.000000 {*}[at_mean_arrival ddc_clk] -min [get_ports {ddc_valid}]
