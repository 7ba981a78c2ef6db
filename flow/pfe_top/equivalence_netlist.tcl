# Copy of the placed netlist for the equivalence check. The stitched chains drive the
# scan outputs, which the RTL ties low, and the first tile's scan inputs, which the RTL
# takes from the scan input ports. The copy drops the scan outputs and joins the first
# tile's scan inputs to their ports again, as in the RTL; with scan_en held at 0 nothing
# else of the chains is seen.

source [file dirname [info script]]/read.tcl

foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

set first_tile [$block findInst u_tile_0]
for {set chain 0} {$chain < 8} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set tile_input [$first_tile findITerm "scan_in\[$chain\]"]
  $tile_input disconnect
  $tile_input connect $port_net
}

write_verilog $env(TOP_EQUIVALENCE_NETLIST)
