# pfe_tile, functional mode. Times in ps, capacitance in fF.

# clock
set period 740.7
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, counted from the mean clock arrival at the tile's registers.
# Every tile port has a register at the edge, and the top times each hop as one cycle
# from a register in one tile (or in the top) to a register in the next. The budget is
# the part of the period that lies outside the tile.
#
# Chain: ch_out of one tile faces ch_in of the next across a channel of at most 12 um.
# Inside the sending tile the path is clock to output (about 70 ps at SS for a loaded
# flop) and an output buffer; inside the receiving tile an input buffer and the setup of
# the ch_in register (about 25 ps). Giving each side 40% of the period inside (296 ps)
# and 60% outside (444 ps) leaves 148 ps of the cycle for the channel, where 12 um of
# M4 and one buffer take about 20 ps by estimate.
#
# Return, ready and reset: rt_* runs to the merge in the band and rst_n comes from the
# reset distribution register there, across up to half the node's width. These get 70%
# outside (518 ps), so 222 ps stay inside. For the outputs and rst_n that covers clock
# to output and two buffers. rt_ready is not registered: it drives the enable of the
# return register (79 bits), the take of the next PARTIAL and the free of the head slot.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set chain_budget [expr {0.60 * $period}]
set return_budget [expr {0.70 * $period}]
set scan_budget [expr {0.20 * $period}]

set chain_inputs [get_ports {ch_in_*}]
set chain_outputs [get_ports {ch_out_*}]
set return_inputs [get_ports {rt_ready rst_n}]
set return_outputs [get_ports {rt_valid rt_kind rt_index* rt_force* rt_pairs*}]

set_input_delay {*}$outside -max $chain_budget $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max $chain_budget $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

set_input_delay {*}$outside -max $return_budget $return_inputs
set_input_delay {*}$outside -min 0 $return_inputs
set_output_delay {*}$outside -max $return_budget $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# scan ports, a fifth of the period as at the top
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
