# The project's reports on one stage of the tile: timing, utilization, SLVT share, cell
# counts, the register file, the floorplan and the scan chains. A placed stage is timed
# at the slow corner with placement parasitics and ideal clocks, the routed tile at the
# slow and the fast corner on its extracted parasitics with the clock tree propagated.

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
foreach script {timing_summary utilization slvt_share cell_counts regfile_report floorplan_check scan_chain_check} {
  source $::env(FLOW_DIR)/scripts/$script.tcl
}
load_stage $::env(FLOW_STAGE)

# a constraint that matches nothing shows as a warning while the SDC is read
set routed [expr {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(FLOW_SPEF)
  set ::clock_tree_built 1
}
utl::teeStringBegin
read_constraints
set sdc_log [utl::teeStringEnd]
if {$routed} {
  set_propagated_clock [all_clocks]
  set parasitics "SS and FF corners, extracted parasitics, propagated clocks"
} else {
  set_wires
  estimate_parasitics -placement
  set parasitics "SS corner, placement parasitics, ideal clocks"
}

set reports $::env(FLOW_REPORTS)
file mkdir $reports
set lines {}
set failures {}
if {[regexp -nocase -line {^.*(warning|error).*$} $sdc_log line]} {
  lappend failures "constraints: $line"
}

foreach step [list \
  [list report_timing_summary $::env(FLOW_SLACK_GOAL) $reports/worst_paths.txt $::env(FLOW_PENDING) \
    pfe_tile_$::env(FLOW_STAGE)_setup $::env(FLOW_HOLD_GOAL) pfe_tile_$::env(FLOW_STAGE)_hold] \
  [list report_utilization 60 75 $::env(FLOW_PENDING) pfe_tile_$::env(FLOW_STAGE)_utilization] \
  [list report_slvt_share 25] \
  [list report_cell_counts] \
  [list report_register_file] \
  [list report_floorplan_check] \
  [list report_scan_chains 8]] {
  if {[catch {lappend lines [{*}$step]} message]} {
    lappend failures $message
  }
}

set out [open $reports/summary.txt w]
puts $out "pfe_tile, stage $::env(FLOW_STAGE), $parasitics"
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
