# Detailed route of pfe_top, fill, the final database, netlist and parasitics

source [file dirname [info script]]/read.tcl
read_guides $env(TOP_STAGE_DIR)/global_route.guide
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

set reports $env(TOP_REPORTS)/route
file mkdir $reports
detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $env(TOP_ROUTE_TIME_LIMIT) -verbose 1

# Fillers in every gap of the rows, after routing: the decap cells have only their
# supply rails on M1, which the router keeps clear of. Each threshold flavour has its
# own implant, so a gap takes fillers of its neighbours' flavour.
set fillers {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Router markers counted afresh. The fresh check can find a marker that the router's
# last pass left at a tile pin; another pass, which starts from the routed wires, mends
# it in seconds, so up to two more passes are made.
proc router_markers {file} {
  detailed_route -check_only -output_drc $file
  set report [open $file]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $count
}
set markers [router_markers $reports/check.rpt]
for {set pass 1} {$pass <= 2 && $markers > 0} {incr pass} {
  puts "route: $markers router markers after the check, pass $pass again"
  detailed_route -output_drc $reports/drc_pass_$pass.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit $env(TOP_ROUTE_TIME_LIMIT) -verbose 1
  set before $markers
  set markers [router_markers $reports/check.rpt]
  if {$markers >= $before} {
    break
  }
}

# signal nets without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "route: $markers router markers, [llength $unrouted] unrouted nets"
foreach name [lrange $unrouted 0 19] {
  puts "route: unrouted $name"
}
save_stage final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(TOP_STAGE_DIR)/final.v

# parasitics by the kit's extraction rules, after the database is saved
extract_parasitics -ext_model_file $env(TOP_PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(TOP_STAGE_DIR)/final.spef
read_spef $env(TOP_STAGE_DIR)/final.spef
puts "after detailed route, extracted"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Unrouted nets stop the flow here; the routed report judges the markers against the
# pending list, so that an edit of that list routes nothing again.
set count [open $reports/markers.txt w]
puts $count $markers
close $count
if {[llength $unrouted] > 0} {
  error "route: [llength $unrouted] unrouted nets are left"
}
