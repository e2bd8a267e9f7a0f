create_clock -name clk -period 200 [get_ports clk]
set_input_delay 20 -clock clk [get_ports din]
set_output_delay 20 -clock clk [get_ports dout]
