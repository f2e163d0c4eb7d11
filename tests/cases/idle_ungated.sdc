# Clock of the ungated idle case (ps, fF)
create_clock -name core_clk -period 937.5 [get_ports core_clk]
set_input_delay -clock core_clk 400 [get_ports data_in]
set_output_delay -clock core_clk 500 [get_ports data_out]
set_load 4 [get_ports data_out]
