# The end of a routing session of pfe_top, shared by the detailed route and the ECO:
# fill, the router's markers counted afresh, unrouted nets, then the stage's database,
# netlist and parasitics.

# Fillers in every gap of the rows, after routing: the decap cells have only their
# supply rails on M1, which the router keeps clear of. Each threshold flavour has its
# own implant, so a gap takes fillers of its neighbours' flavour.
proc place_fillers {} {
  set fillers {}
  foreach flavour {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

# Router markers counted afresh. The fresh check can find a marker that the router's
# last pass left at a tile pin; the layout tool's mending of routed markers
# (finish_route) and up to two more passes, which start from the routed wires, take
# them on.
source [file dirname [info script]]/../scripts/router_markers.tcl
proc router_markers {file} {
  file delete $file
  detailed_route -check_only -output_drc $file
  count_router_markers $file
}

# signal nets with pins but no wires
proc unrouted_nets {} {
  set unrouted {}
  foreach net [$::block getNets] {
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
  return $unrouted
}

# Markers after a route, counted afresh and mended: the layout tool's mending of routed
# markers, then up to two more passes from the routed wires while they gain. Returns the
# markers left. A route that a repair calls can end with markers (DRT-9910, "this call
# does not close the route"), so every route of the flow ends here before extraction,
# which stops on wires of two nets that touch (RCX-0577).
proc mend_router_markers {reports} {
  set markers [router_markers $reports/check.rpt]
  if {$markers > 0} {
    puts "route: $markers router markers after the check, mending them"
    finish_route
    set markers [router_markers $reports/check.rpt]
  }
  for {set pass 1} {$pass <= 2 && $markers > 0} {incr pass} {
    puts "route: $markers router markers after the check, pass $pass again"
    detailed_route -output_drc $reports/drc_pass_$pass.rpt \
      -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set before $markers
    set markers [router_markers $reports/check.rpt]
    if {$markers >= $before} {
      break
    }
  }
  return $markers
}

# fill, markers and the stage's outputs: NAME.odb, .def, .v and .spef
proc end_route_stage {reports name} {
  place_fillers
  set markers [mend_router_markers $reports]

  set unrouted [unrouted_nets]
  puts "route: $markers router markers, [llength $unrouted] unrouted nets"
  foreach net_name [lrange $unrouted 0 19] {
    puts "route: unrouted $net_name"
  }
  save_stage $name
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TOP_STAGE_DIR)/$name.v

  # parasitics by the kit's extraction rules, after the database is saved
  extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(TOP_STAGE_DIR)/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(TOP_STAGE_DIR)/$name.spef
  }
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
}
