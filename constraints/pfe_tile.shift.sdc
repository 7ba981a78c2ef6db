# pfe_tile, scan shift mode: clk at 100 MHz. Times in ps, capacitance in fF.

# clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is left free, with no case analysis, so that its own paths to every scan
# flop and clock gate are timed against the test clock with the scan ports' budget.
# The functional paths are then timed too, far inside the 10 ns period.

# drivers and loads of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, counted from the mean clock arrival at the tile's registers: 2 ns for the
# functional ports against the test clock and a fifth of the period for the scan ports,
# as the top's limits give them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set port_budget 2000
set scan_budget [expr {0.20 * $period}]

set data_inputs [get_ports {rst_n rt_ready ch_in_*}]
set data_outputs [get_ports {rt_valid rt_kind rt_index* rt_force* rt_pairs* ch_out_*}]

set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
