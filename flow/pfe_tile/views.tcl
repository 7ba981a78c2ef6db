# Views of the routed tile for the top: a LEF abstract and one Liberty model at the
# corner of the libraries loaded, one corner per session, or the fast model would take
# the slow clock-to-output. Timing is on the extracted parasitics with the clock tree
# propagated. Environment as for every layout session, and FLOW_STAGE, FLOW_CORNER,
# FLOW_VIEWS, FLOW_SPEF.

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
load_stage $::env(FLOW_STAGE)
set views $::env(FLOW_VIEWS)
file mkdir $views

# The M6 corridors and the pin access regions keep the tile's own wires out; the top
# routes there, so they must not come out as obstructions in the abstract.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# The abstract twice, merged as usual and with every shape as it is, and the regions
# that flow/scripts/abstract_pin_access.py opens in the merged one
if {$::env(FLOW_CORNER) eq "ss"} {
  source $::env(FLOW_DIR)/pfe_tile/pin_access.tcl
  write_pin_access_regions $::env(FLOW_OUT)/pin_access_regions.txt
  write_abstract_lef $::env(FLOW_OUT)/abstract_merged.lef
  write_abstract_lef -bloat_factor 0 $::env(FLOW_OUT)/abstract_exact.lef
}

# The model must not count a driver of the constraints into every arc, since the top
# times its own drivers, and a driving cell, once set, cannot be taken off a port. So
# the constraints are read with set_driving_cell left out. Functional mode, port delays
# from the registers' mean clock arrival. scan_en is left free, so that the model has its
# arcs into the scan flops and clock gates: the top times them in its shift mode and
# holds them constant by case analysis in its functional mode.
read_spef $::env(FLOW_SPEF)
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set reference [at_mean_arrival clk]
set_input_delay {*}$reference -max [expr {0.20 * [get_property [get_clocks clk] period]}] [get_ports scan_en]
set_input_delay {*}$reference -min 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name pfe_tile_$::env(FLOW_CORNER) $views/pfe_tile_$::env(FLOW_CORNER).lib
