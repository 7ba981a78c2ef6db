# Constraints of the small top netlist with its SRAM, register port flop and link and engine ports, in ps
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_groups -asynchronous -group clk -group cfg_clk
set_input_delay -clock clk 100 [get_ports {nl_rx_valid scan_en}]
set_output_delay -clock clk 100 [get_ports ie_out_valid]
set_input_delay -clock cfg_clk 100 [get_ports cfg_in]
set_output_delay -clock cfg_clk 100 [get_ports cfg_out]
