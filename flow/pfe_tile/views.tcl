# Views of the tile for the top: a LEF abstract and one Liberty model at the corner of
# the libraries loaded (one corner per session, or the fast model takes the slow
# clock-to-output). Until the tile is routed these come from the placed database with
# ideal clocks, as stand-ins for the top's floorplan and first placement.
# Environment as for every layout session, and FLOW_STAGE, FLOW_CORNER, FLOW_VIEWS.

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
load_stage $::env(FLOW_STAGE)
set views $::env(FLOW_VIEWS)
file mkdir $views

# The M6 corridors keep the tile's own wires out; the top routes there, so they must not
# come out as obstructions in the abstract.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
if {$::env(FLOW_CORNER) eq "ss"} {
  write_abstract_lef $views/pfe_tile.lef
}

# The model must not count the test's driver of the clock port into every arc, and a
# driving cell, once set, cannot be taken off a port. So the constraints are read with
# the clock port left out of set_driving_cell. Functional mode, scan_en held at 0.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set kept {}
  foreach port $ports {
    if {[get_full_name $port] ne "clk"} {
      lappend kept $port
    }
  }
  set_driving_cell_of_constraints {*}[lrange $args 0 end-1] $kept
}
read_sdc $::env(FLOW_SDC)
set_wires
estimate_parasitics -placement
write_timing_model -library_name pfe_tile_$::env(FLOW_CORNER) $views/pfe_tile_$::env(FLOW_CORNER).lib
