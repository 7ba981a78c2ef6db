# Electrical repair, legal placement and setup repair of pfe_tile, after the scan stitch. Repair first uses
# LVT alone and then, where setup still misses, SLVT too; the project's report holds
# SLVT to its share of the cells.

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
load_stage stitched
read_constraints
set_wires

set_dont_use $::env(FLOW_DONT_USE)
set_dont_use {*_ASAP7_75t_SL}

# slew, capacitance and fanout, the scan enable's tree included
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
puts "after repair_design"
report_worst_slack -max -digits 1

# setup, LVT only
repair_timing -setup -setup_margin 0
puts "after LVT repair"
report_worst_slack -max -digits 1

# setup with SLVT where LVT is not enough
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $::env(FLOW_DONT_USE)
repair_timing -setup -setup_margin 0
puts "after SLVT repair"
report_worst_slack -max -digits 1

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage placed
