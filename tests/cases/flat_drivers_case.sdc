# Small flat timing case with the data input held low

create_clock -name clk -period 500 [get_ports clk]
set_input_delay 50 -clock clk [get_ports d]
set_output_delay 50 -clock clk [get_ports q]
set_load 2 [get_ports q]
set_case_analysis 0 [get_ports d]
