# Copy of the last netlist of the flow for the equivalence check, without the scan
# outputs: the stitched chains drive them through the top's flops, where the RTL takes
# them from the last tile; with scan_en held at 0 nothing else of the chains is seen.

source [file dirname [info script]]/read.tcl

foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(TOP_EQUIVALENCE_NETLIST)
