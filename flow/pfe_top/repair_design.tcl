# Electrical repair and legal placement of pfe_top: the global placement's buffers out,
# then slew, capacitance and fanout, the scan enable's tree included, with LVT cells

source [file dirname [info script]]/read.tcl
set_dont_use $env(TOP_REPAIR_DONT_USE)
set_dont_use {*_ASAP7_75t_SL}

# The global placement's own buffers go: its timing-driven repair put them in while the
# cells were still spreading. The electrical repair here and the timing repair of the
# next stage buffer again on the placed cells, with the extraction rules' estimates. Buffers that stand alone behind a
# port buffer stay (RSZ-0097).
set placement_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^rebuffer[0-9]} [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend placement_buffers [$inst getName]
  }
}
puts "resize: [llength $placement_buffers] buffers of the global placement taken out"
if {[llength $placement_buffers] > 0} {
  remove_buffers [get_cells $placement_buffers]
}

free_scan_enable
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage resized
