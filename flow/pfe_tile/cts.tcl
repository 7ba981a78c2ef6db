# Clock tree of pfe_tile, the scan chains regrouped by leaf clock net, then setup and
# hold repair with propagated clocks at the slow and fast corners. Environment as for
# every layout session, and FLOW_FAST_LIBS, FLOW_MAX_SKEW, FLOW_HOLD_MARGIN,
# FLOW_SETUP_MARGIN, FLOW_SCAN_WINDOW.

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
load_stage spares
read_constraints
set_wires
set_dont_use $::env(FLOW_DONT_USE)

# LVT buffers only, with the clock wires estimated on M5 (set_wires). The skew bound
# keeps the builder from spending skew on data paths: port registers must lie within
# 30 ps of the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L -max_skew $::env(FLOW_MAX_SKEW) -no_inverters

# scan chains by leaf clock net, before hold repair
source $::env(FLOW_DIR)/pfe_tile/scan_reorder.tcl
reorder_scan_chains 8
report_scan_chains 8

# The port delays count from the registers' mean clock arrival, which the constraints
# find only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wires
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
puts "after the clock tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup, then hold with a small margin, then legal places for the new cells
set_placement_padding -global -left 1 -right 1
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "after clock tree repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
save_stage cts
