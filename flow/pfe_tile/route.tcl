# Detailed route of pfe_tile, its wiring checked, the routed database and its
# parasitics for the timing ECO. Environment as for every layout session, and
# FLOW_FAST_LIBS, FLOW_ROUTE_TIME_LIMIT.

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
load_stage global_route
read_guides $::env(FLOW_OUT)/global_route.guide
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wires

set reports $::env(FLOW_OUT)/route
file mkdir $reports
detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M6 \
  -droute_time_limit $::env(FLOW_ROUTE_TIME_LIMIT) -verbose 1

# wiring faults by metal, and the router's markers counted afresh
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/check.rpt
set report [open $reports/check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $markers router markers, $wiring_faults wiring faults"
if {$markers > 0 || $wiring_faults > 0} {
  error "route: $markers router markers and $wiring_faults wiring faults are left"
}
save_stage routed

# parasitics by the kit's extraction rules, after the database is saved
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/routed.spef
read_spef $::env(FLOW_OUT)/routed.spef
puts "after detailed route, extracted"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
