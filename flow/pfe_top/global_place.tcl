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

# A port buffer joins the strip of the cells that it serves, where its pin lies along
# that strip, so that it stays at its pin: left out, it was kept out of the strip's
# region and lay at one of its ends.
proc strip_along {group bterm} {
  if {![string match *_strip [$group getName]]} {
    return 0
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      return 1
    }
  }
  return 0
}
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} {
      continue
    }
    foreach other [$buffer getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || $other_net eq $net || [$other_net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach neighbour [$other_net getITerms] {
        set group [[$neighbour getInst] getGroup]
        if {[$neighbour getInst] ne $buffer && $group ne "NULL" && [$buffer getGroup] eq "NULL"
            && [strip_along $group $bterm]} {
          $group addInst $buffer
          incr joined
        }
      }
    }
  }
}
puts "global placement: $joined port buffers joined the strip of the cells that they serve"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage global
