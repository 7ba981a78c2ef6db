# Views of the final top for chip integration, at the corner of the libraries loaded:
# a Liberty model, and at the slow corner also the LEF abstract (merged as usual, and
# with every shape as it is, from which the pins get their access). One corner per
# session, or the fast model would take the slow clock-to-output. The tiles and SRAMs
# are timed by their own Liberty of that corner, the top's wires by its extracted
# parasitics, with the clock trees propagated. Environment as for every session of the
# top (read.tcl), with TOP_LIBS of one corner, and TOP_SPEF, TOP_CORNER, TOP_VIEWS and
# TOP_ABSTRACT (the folder of the two unfinished abstracts).

# The model must not count a driver of the constraints into every arc, since chip
# integration times its own drivers, and a driving cell, once set, cannot be taken off
# a port. So the constraints are read with set_driving_cell left out.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}

source [file dirname [info script]]/read.tcl

set corner $env(TOP_CORNER)
set views $env(TOP_VIEWS)
file mkdir $views

if {$corner eq "ss"} {
  file mkdir $env(TOP_ABSTRACT)
  write_abstract_lef $env(TOP_ABSTRACT)/abstract_merged.lef
  write_abstract_lef -bloat_factor 0 $env(TOP_ABSTRACT)/abstract_exact.lef
}

# Functional mode. The constraints are read again once the parasitics are in, so
# that the port delays count from the registers' mean clock arrival on the extracted
# wires. scan_en is left free, with the scan ports' budget, so that the model has its
# arcs into the scan flops and clock gates for the chip's shift mode; the chip's
# functional mode holds it at 0.
read_spef $env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

puts "views: corner $corner, [llength [get_ports *]] ports, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name pfe_top_$corner $views/pfe_top_$corner.lib
puts "views: wrote $views/pfe_top_$corner.lib"
