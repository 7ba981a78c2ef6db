# Electrical repair and legal placement of pfe_top: slew, capacitance and fanout, the scan
# enable's tree included, with LVT cells

source [file dirname [info script]]/read.tcl
set_dont_use $env(TOP_REPAIR_DONT_USE)
set_dont_use {*_ASAP7_75t_SL}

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
