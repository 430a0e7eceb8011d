# ============================================================================
# pme_func.sdc : functional mode constraints of pme
# ============================================================================

# ---- clocks -----------------------------------------------------------------
create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ---- mode -------------------------------------------------------------------
# Mission mode holds the test controls low, so the scan multiplexers select
# their functional data and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pme_common.sdc]

# ---- clk interfaces ---------------------------------------------------------
set outside [at_mean_arrival clk]

# packet stream
set_input_delay  {*}$outside -max 450 $packet_inputs
set_input_delay  {*}$outside -min 0   $packet_inputs
set_output_delay {*}$outside -max 450 $packet_outputs
set_output_delay {*}$outside -min 0   $packet_outputs

# hits
set_input_delay  {*}$outside -max 400 $hit_inputs
set_input_delay  {*}$outside -min 0   $hit_inputs
set_output_delay {*}$outside -max 400 $hit_outputs
set_output_delay {*}$outside -min 0   $hit_outputs

# pass-through bus
set_input_delay  {*}$outside -max 550 $through_inputs
set_input_delay  {*}$outside -min 0   $through_inputs
set_output_delay {*}$outside -max 500 $through_outputs
set_output_delay {*}$outside -min 0   $through_outputs

# scan chains in the clk domain
set scan_delay [expr {0.3 * [get_property [get_clocks clk] period]}]
set_input_delay  {*}$outside -max $scan_delay $scan_clk_inputs
set_input_delay  {*}$outside -min 0           $scan_clk_inputs
set_output_delay {*}$outside -max $scan_delay $scan_clk_outputs
set_output_delay {*}$outside -min 0           $scan_clk_outputs

# ---- pclk interfaces --------------------------------------------------------
set outside [at_mean_arrival pclk]

# APB
set_input_delay  {*}$outside -max 4000 $apb_inputs
set_input_delay  {*}$outside -min 0    $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0    $apb_outputs

# scan chain in the pclk domain
set scan_delay [expr {0.3 * [get_property [get_clocks pclk] period]}]
set_input_delay  {*}$outside -max $scan_delay $scan_pclk_inputs
set_input_delay  {*}$outside -min 0           $scan_pclk_inputs
set_output_delay {*}$outside -max $scan_delay $scan_pclk_outputs
set_output_delay {*}$outside -min 0           $scan_pclk_outputs

# ---- pattern row readback ---------------------------------------------------
# A pattern read captures the selected lane row two clk cycles after the lanes
# load it, and neither the rows nor the command index that selects one change
# in between (assertion in pme_regs). The 4:1 row select across the die gets
# two cycles.
set row_registers      [get_cells {gen_bank*lane.row_data* regs.pattern_command_index*}]
set response_registers [get_cells {regs.response_high* regs.response_low*}]
set_multicycle_path 2 -setup -from $row_registers -to $response_registers
set_multicycle_path 1 -hold  -from $row_registers -to $response_registers
