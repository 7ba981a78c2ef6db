# Checks of the patched layout: wiring by metal, the router's markers and antennas, and
# its netlist. Environment: ECO_LEFS, ECO_DEF, ECO_REPORTS, ECO_NETLIST

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $::env(ECO_REPORTS)/check.rpt
set report [open $::env(ECO_REPORTS)/check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas]
puts "eco check: $markers router markers, $wiring_faults wiring faults, $antennas antenna violations"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_NETLIST)
if {$markers > 0 || $wiring_faults > 0 || $antennas > 0} {
  error "eco check: the patched layout has faults"
}
