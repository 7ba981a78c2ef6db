# Netlist of one stage of the tile, without taps, for the equivalence job
# Environment as for every layout session, and FLOW_STAGE.

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
load_stage $::env(FLOW_STAGE)
write_verilog -remove_cells {TAPCELL*} $::env(FLOW_OUT)/$::env(FLOW_STAGE).v
