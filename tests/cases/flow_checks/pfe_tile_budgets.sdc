# Constraints of the small tile netlist with port budgets against the mean clock arrival
# at its flops, as the level's constraints have them, in ps
create_clock -name clk -period 740.7 [get_ports clk]
set_propagated_clock [get_clocks clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {ch_in_valid scan_in* scan_en}]
set outputs [get_ports {ch_out_valid rt_valid scan_out*}]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0 $outputs
