# Spare cell clusters of pfe_top's own logic on the placed design, in free sites

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/../scripts/spares.tcl

# More clusters by the controller, the register block and the ports, where late fixes
# are most likely. The share of 1.2% of the placed area leaves the spares over 1% of the
# final area, which the clock trees and repairs make larger. The centres lie within 34 um
# of all logic: the bar of 40 um less a cluster's spread and a cell's place in its bin.
set_placement_padding -global -left 1 -right 1
spare_insert {u_controller u_registers u_cfg_port u_cfg_bridge u_ie_port u_link_rx u_link_tx u_output input output} \
  1.2 34
check_placement -verbose
save_stage spares
