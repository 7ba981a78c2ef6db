# Detailed route of pfe_top, fill, and the routed database, netlist and parasitics,
# which the timing ECO (eco.tcl) takes up

source [file dirname [info script]]/read.tcl
read_guides $env(TOP_STAGE_DIR)/global_route.guide
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

set reports $env(TOP_REPORTS)/route
file mkdir $reports
detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

source [file dirname [info script]]/route_finish.tcl
end_route_stage $reports routed
