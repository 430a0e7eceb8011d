create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_input_delay 450.0000 -clock [get_clocks {clk}] \
    -reference_pin [get_pins {ingress.data0[0]/CLK}] -max -add_delay [get_ports {s_axis_tdata[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {merge.m_axis_tvalid/CLK}] -max -add_delay [get_ports {m_axis_tvalid}]
