# ============================================================================
# pme_shift.sdc : scan shift mode constraints of pme
# ============================================================================

# ---- clocks -----------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ---- mode -------------------------------------------------------------------
# Shift holds test_mode and scan_en high: every scan flop takes its scan input,
# the clock gates are open and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while shifting, so no reset path is
# timed in this mode.
set_case_analysis 1 [get_ports {rst_n presetn}]

source [file join [file dirname [info script]] pme_common.sdc]

# ---- clk ports --------------------------------------------------------------
# Every port is held to 30% of its clock's period while shifting.
set outside [at_mean_arrival clk]
set port_delay [expr {0.3 * [get_property [get_clocks clk] period]}]
set clk_inputs  [concat $packet_inputs $hit_inputs $through_inputs $scan_clk_inputs]
set clk_outputs [concat $packet_outputs $hit_outputs $through_outputs $scan_clk_outputs]

set_input_delay  {*}$outside -max $port_delay $clk_inputs
set_input_delay  {*}$outside -min 0           $clk_inputs
set_output_delay {*}$outside -max $port_delay $clk_outputs
set_output_delay {*}$outside -min 0           $clk_outputs

# ---- pclk ports -------------------------------------------------------------
set outside [at_mean_arrival pclk]
set port_delay [expr {0.3 * [get_property [get_clocks pclk] period]}]
set pclk_inputs  [concat $apb_inputs $scan_pclk_inputs]
set pclk_outputs [concat $apb_outputs $scan_pclk_outputs]

set_input_delay  {*}$outside -max $port_delay $pclk_inputs
set_input_delay  {*}$outside -min 0           $pclk_inputs
set_output_delay {*}$outside -max $port_delay $pclk_outputs
set_output_delay {*}$outside -min 0           $pclk_outputs
