# Setup slack at the slow corner of the registers that the patch drives, on the patched
# layout with parasitics by the kit's extraction rules and the functional constraints
# alone. Sign-off times the layout at every corner with the port budgets; this is the
# stage's own early look, which reads some 100 ps more slack on paths from the ports.
# Environment: ECO_LEFS, ECO_LIBS, ECO_DEF, ECO_SDC, ECO_REPORTS, ECO_ENDPOINTS, PLATFORM_DIR

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_def $::env(ECO_DEF)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set report [open $::env(ECO_REPORTS)/timing.rpt w]
foreach pin $::env(ECO_ENDPOINTS) {
  puts $report [report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded]
}
close $report
foreach pin $::env(ECO_ENDPOINTS) {
  puts "eco timing: [get_full_name [get_pins $pin]] setup slack [format %.1f [get_property [get_pins $pin] slack_max]] ps"
}
