# The project's reports on one stage of the tile, at the slow corner with placement
# parasitics: timing, utilization, SLVT share, cell counts and the register file.

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
foreach script {timing_summary utilization slvt_share cell_counts regfile_report floorplan_check} {
  source $::env(FLOW_DIR)/scripts/$script.tcl
}
load_stage $::env(FLOW_STAGE)

# a constraint that matches nothing shows as a warning while the SDC is read
utl::teeStringBegin
read_constraints
set sdc_log [utl::teeStringEnd]
set_wires
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
file mkdir $reports
set lines {}
set failures {}
if {[regexp -nocase -line {^.*(warning|error).*$} $sdc_log line]} {
  lappend failures "constraints: $line"
}

foreach step [list \
  [list report_timing_summary $::env(FLOW_SLACK_GOAL) $reports/worst_paths.txt $::env(FLOW_PENDING) pfe_tile_placed_setup] \
  [list report_utilization 60 75] \
  [list report_slvt_share 25] \
  [list report_cell_counts] \
  [list report_register_file] \
  [list report_floorplan_check]] {
  if {[catch {lappend lines [{*}$step]} message]} {
    lappend failures $message
  }
}

set out [open $reports/summary.txt w]
puts $out "pfe_tile, stage $::env(FLOW_STAGE), SS corner, placement parasitics"
foreach line $lines {
  puts $out $line
}
foreach failure $failures {
  puts $out "FAIL: $failure"
}
close $out

if {[llength $failures]} {
  puts "reports: [llength $failures] checks failed"
  exit 1
}
