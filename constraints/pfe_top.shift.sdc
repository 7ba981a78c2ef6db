# pfe_top, scan shift mode: every clock at 100 MHz. Times in ps, capacitance in fF.

# clocks
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# scan_en is left free, with no case analysis, so that its own paths to every scan
# flop and clock gate, the tiles' included, are timed against the test clock with the
# scan ports' budget. The functional paths are then timed too, far inside the 10 ns
# period, with the crossings' exceptions below.

# drivers and loads outside the node
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical timing view only, so they get twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets, counted from the mean clock arrival at the top's registers: 2 ns for the
# functional ports against the test clock of their domain, a fifth of the period for scan.
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_cfg_clk [at_mean_arrival cfg_clk]

set port_budget 2000
set scan_budget [expr {0.20 * $period}]

set clk_inputs [get_ports {nl_rx_valid nl_rx_data* nl_tx_credit* nl_peer_up ie_in_valid ie_in_data* ie_out_ready}]
set clk_outputs [get_ports {nl_rx_credit* nl_tx_valid nl_tx_data* nl_up ie_in_ready ie_out_valid ie_out_data*}]
set_input_delay {*}$on_clk -max $port_budget $clk_inputs
set_input_delay {*}$on_clk -min 0 $clk_inputs
set_output_delay {*}$on_clk -max $port_budget $clk_outputs
set_output_delay {*}$on_clk -min 0 $clk_outputs

set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$on_cfg_clk -max $port_budget $cfg_inputs
set_input_delay {*}$on_cfg_clk -min 0 $cfg_inputs
set_output_delay {*}$on_cfg_clk -max $port_budget $cfg_outputs
set_output_delay {*}$on_cfg_clk -min 0 $cfg_outputs

# scan ports: bits 7:0 on clk, bit 8 on cfg_clk
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$on_clk -max $scan_budget $scan_inputs
set_input_delay {*}$on_clk -min 0 $scan_inputs
set_output_delay {*}$on_clk -max $scan_budget $scan_outputs
set_output_delay {*}$on_clk -min 0 $scan_outputs
set_input_delay {*}$on_cfg_clk -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$on_cfg_clk -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$on_cfg_clk -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$on_cfg_clk -min 0 [get_ports {scan_out[8]}]

# Crossings between clk and cfg_clk, as in functional mode: the two test clocks are not
# timed together, and no scan chain mixes them. Each crossing ends in a two-flop
# synchronizer or is qualified by one, so only its delay is bounded.
set max_crossing 740.7

# Reset pins are asynchronous and each enters only its own synchronizer's first stage.
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Reset pins: a hold check against a clock that the pin does not follow means nothing.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register request flag, cfg_clk to clk: enters the request synchronizer of the clk side.
set request_flag [get_cells {*.request_flag$*}]
set_max_delay $max_crossing -ignore_clock_latency -from $request_flag -to [get_clocks clk]
# Register request flag: synchronized, so no hold relation to clk.
set_false_path -hold -from $request_flag -to [get_clocks clk]

# Request fields, cfg_clk to clk: held until acknowledged, read after the synchronized flag.
set request_fields [get_cells {*.request_write$* *.request_address[*]$* *.request_data[*]$*}]
set_max_delay $max_crossing -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# Request fields: qualified by the synchronized flag, so no hold relation to clk.
set_false_path -hold -from $request_fields -to [get_clocks clk]

# cfg_clk-domain reset, cfg_clk to clk: enters the reset synchronizer of the clk side.
set bridge_reset_source [get_cells {*.u_cfg_rst_sync.stage2$*}]
set_max_delay $max_crossing -ignore_clock_latency -from $bridge_reset_source -to [get_clocks clk]
# cfg_clk-domain reset: synchronized in clk, so no hold relation to clk.
set_false_path -hold -from $bridge_reset_source -to [get_clocks clk]

# Acknowledge flag, clk to cfg_clk: enters the acknowledge synchronizer of the cfg_clk side.
set acknowledge_flag [get_cells {*.acknowledge_flag$*}]
set_max_delay $max_crossing -ignore_clock_latency -from $acknowledge_flag -to [get_clocks cfg_clk]
# Acknowledge flag: synchronized, so no hold relation to cfg_clk.
set_false_path -hold -from $acknowledge_flag -to [get_clocks cfg_clk]

# Read data, clk to cfg_clk: written before the acknowledge rises, captured after it is seen.
set read_data [get_cells {*.held_read_data[*]$*}]
set_max_delay $max_crossing -ignore_clock_latency -from $read_data -to [get_clocks cfg_clk]
# Read data: qualified by the synchronized acknowledge, so no hold relation to cfg_clk.
set_false_path -hold -from $read_data -to [get_clocks cfg_clk]
