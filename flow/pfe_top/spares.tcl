# Spare cell clusters of pfe_top's own logic on the placed design, in free sites

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/../scripts/spares.tcl

# No cluster in the force strip or its bottom rows 12 um either side: the engine port's
# output registers and their multiplexers sit there, below tile 5's east end and at the
# mouth of the channel between tiles 5 and 4, and the global routes of every build
# overflow there (1,409 of the 1,428 tracks of release 1.1's overflow). With clusters at
# 403 and 449 um (run 12P) the overflow there rose by 700 tracks, against a build of the
# same tile views without spares, and the detailed route's detours left the engine port's
# ready input 120.9 ps short. Clusters just outside the box reach the strip's logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfe_tile"} {
    set tile_bottom [expr {min($tile_bottom, [[$inst getBBox] yMin])}]
  }
}
foreach region [$block getRegions] {
  if {[$region getName] eq "force_strip"} {
    foreach box [$region getBoundaries] {
      lappend ::spare_keepout [list [expr {[$box xMin] - 12 * $dbu}] [[$block getCoreArea] yMin] \
        [expr {[$box xMax] + 12 * $dbu}] $tile_bottom]
    }
  }
}
puts "spares: keep-out [lmap value [join $::spare_keepout] { format %.2f [expr {double($value) / $dbu}] }] um"

# More clusters by the controller, the register block and the ports, where late fixes
# are most likely. The share of 1.2% of the placed area leaves the spares over 1% of the
# final area, which the clock trees and repairs make larger. The centres lie within 32 um
# of all logic: the bar of 40 um less a cluster's spread, a cell's place in its bin and
# the buffers that later repairs put where no logic stood (with 34 um, run 13B, one at
# the south edge east of the home strip lay 40.6 um from its nearest cluster).
# The register block and its port, spread over 180 um of the band, get three clusters
# within that reach of each of their cells: a change of a register's read data there
# needed 8 gates, two of a kind, where run 12J held one free NAND2 within 40 um.
set_placement_padding -global -left 1 -right 1
spare_insert {u_controller u_registers u_cfg_port u_cfg_bridge u_ie_port u_link_rx u_link_tx u_output input output} \
  1.2 32 {u_registers u_cfg_port} 3
check_placement -verbose
save_stage spares
