# Constraints of the small hierarchy, in ps
create_clock -name clk -period 740.7 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {chain_in scan_en}]
set_output_delay -clock clk 100 [get_ports chain_out]
