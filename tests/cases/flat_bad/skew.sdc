create_clock -name clk -period 500 [get_ports clk]
set_input_delay -clock clk 10 [get_ports din]
set_output_delay -clock clk 10 [get_ports dout]
set_load 1 [get_ports dout]
