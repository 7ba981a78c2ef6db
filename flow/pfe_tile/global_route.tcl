# Global route of pfe_tile on M2 to M6, timing repair on the global routes and a second
# route of what repair changed. The M6 corridors are obstructions of the floorplan, so
# the router leaves them free for the top. The pin access regions become obstructions
# here, after the power grid, which would otherwise stop at them.

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wires
set_dont_use $::env(FLOW_DONT_USE)

# Regions in front of the pins that the tile's wires keep out of, so that the top finds
# each pin open
source $::env(FLOW_DIR)/pfe_tile/pin_access.tcl
block_pin_access

# Layers. M1 holds the cells' pins and rails; clock nets keep to the thicker M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $::env(FLOW_LAYER_ADJUSTMENT)

set reports $::env(FLOW_OUT)/global_route
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on the global routes, then legal places and routes for the changed nets
set_placement_padding -global -left 1 -right 1
repair_design
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion_after_repair.rpt -verbose

estimate_parasitics -global_routing
puts "after global route repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
write_guides $::env(FLOW_OUT)/global_route.guide
save_stage global_route
