# Global placement of pfe_tile, timing driven, with buffers at the ports

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
load_stage pdn
read_constraints
set_wires
set_dont_use $::env(FLOW_DONT_USE)

# every port that switches gets a buffer at the edge; the clock is left to the tree
buffer_ports -inputs -outputs

# Target density over the 64% start: taps, port buffers and the padding of one site on
# each side of a cell count against it too.
set density [expr {$::env(FLOW_PLACE_DENSITY) + 0.0}]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage global
