# clock far shorter than the flops, with a hold margin that no path meets
create_clock -name clk -period 50 [get_ports clk]
set_clock_uncertainty -hold 200 [get_clocks clk]

# q_free has no output delay, and two lines name ports that do not exist
set_input_delay -clock clk 10 [get_ports {d_in spare_in}]
set_output_delay -clock clk 10 [get_ports q_out]
set_false_path -from [get_ports no_such_port]
set_load 2 [get_ports q_missing]
