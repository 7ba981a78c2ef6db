# Constraints of the small top netlist with a clock that no path meets, in ps
create_clock -name clk -period 20 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {chain_in scan_en}]
set_output_delay -clock clk 100 [get_ports chain_out]
