# Constraints of the small tile netlist, in ps
create_clock -name clk -period 740.7 [get_ports clk]

# at_mean_arrival, which the tile's layout sessions call for the scan enable
source /opt/signoff/sdc.tcl
set_input_delay -clock clk 100 [get_ports {ch_in_valid scan_in* scan_en}]
set_output_delay -clock clk 100 [get_ports {ch_out_valid rt_valid scan_out*}]
