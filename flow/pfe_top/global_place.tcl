# Global placement of pfe_top, timing driven, with the port registers in their edge
# strips and a buffer at every port, kept through later repair, then the scan chains
# stitched by location

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/strips.tcl
set_dont_use $env(TOP_REPAIR_DONT_USE)

global_placement -timing_driven -density $env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1

# The pins as released, then the cells again from there. The floorplan puts each group
# of pins on its stretch of an edge; release 1.0 then placed each pin beside the register
# that it serves, and release 1.1 keeps release 1.0's abstract of the top, so every
# signal pin takes the layer, place and size that it had there.
source [file dirname [info script]]/released_pins.tcl
global_placement -incremental -timing_driven -density $env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1

# Chains before port buffers, so that scan_in[8] and scan_out[8], which the RTL leaves
# unused, get theirs too. The buffers are placed at their ports.
source [file dirname [info script]]/scan_stitch.tcl
buffer_ports -inputs -outputs

# The port buffers stay through every later repair: the placement's timing repair took
# out those of four register port inputs, which then met logic unbuffered. Repair can
# still buffer the nets behind them.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "global placement: $port_buffers port buffers kept from removal"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage global
