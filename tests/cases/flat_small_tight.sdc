# Small flat timing case with a period that no path meets

create_clock -name clk -period 20 [get_ports clk]
set_input_delay 5 -clock clk [get_ports d]
set_output_delay 5 -clock clk [get_ports q]
set_load 2 [get_ports q]
