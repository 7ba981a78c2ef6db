# Global route of pfe_top and repair on the global routes

source [file dirname [info script]]/read.tcl
set_dont_use $env(TOP_REPAIR_DONT_USE)
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

# Layers. M1 holds the cells' pins and rails; clock nets keep to the thicker M4 to M7.
# Over the tiles the router finds only what their abstract leaves free: the M6
# corridors and M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $env(TOP_LAYER_ADJUSTMENT)

set reports $env(TOP_REPORTS)/global_route
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes: setup with scan_en held at 0, hold with it free, then
# legal places and routes for the changed nets. No electrical repair here: on the
# global routes it buffered 20,000 of the 48,000 nets of the top against coupling over
# the tiles, which no limit of the specification asks for, while the placed top's
# electrical repair left no slew or capacitance violation by the libraries' limits.
# The repair runs inside an incremental global route, so that only the nets that it
# changes are routed again, on the routes that it timed: routing every net afresh
# after the repair threw the slack from about -40 to -90 and -150 ps (runs K, L).
set_placement_padding -global -left 1 -right 1
global_route -start_incremental
repair_timing -setup -setup_margin 0
free_scan_enable
# No mode times scan_en's own paths: both sign-off modes hold it constant, and the
# integration notes ("Scan") have it change only while the test clock stands still,
# between shift and capture. Its paths to the SE pins therefore get no hold padding;
# it is free here only so that the shift paths get their hold repair.
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin $env(TOP_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt

estimate_parasitics -global_routing
puts "after global route repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
write_guides $env(TOP_STAGE_DIR)/global_route.guide
save_stage global_route
