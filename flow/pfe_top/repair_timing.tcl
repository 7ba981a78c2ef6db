# Setup repair of pfe_top: LVT first, then SLVT where LVT is not enough. The placed
# report holds SLVT to its share of the top's cells.

source [file dirname [info script]]/read.tcl
set_dont_use $env(TOP_REPAIR_DONT_USE)
set_dont_use {*_ASAP7_75t_SL}

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
puts "after LVT repair"
report_worst_slack -max -digits 1

unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $env(TOP_REPAIR_DONT_USE)
repair_timing -setup -setup_margin 0
puts "after SLVT repair"
report_worst_slack -max -digits 1

# slew and capacitance that the timing repair's buffering left, then setup again
repair_design
repair_timing -setup -setup_margin 0
puts "after the second round"
report_worst_slack -max -digits 1

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage placed
