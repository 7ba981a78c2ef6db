# Spare cell clusters of pfe_tile on the placed design, in free sites

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
source $::env(FLOW_DIR)/scripts/spares.tcl
load_stage placed

# More clusters by the pair scheduler, the slots, the register file and the ports, where
# late fixes are most likely. The share of 1.2% of the placed area leaves the spares
# over 1% of the final area, which the clock tree and repairs make about 6% larger. The
# centres lie within 16 um of all logic: the bar of 20 um less a cluster's spread and a
# cell's place in its bin.
set_placement_padding -global -left 1 -right 1
spare_insert {u_pair_scheduler u_slots u_regfile u_chain_stage u_return_port input output} 1.2 16
check_placement -verbose
save_stage spares
