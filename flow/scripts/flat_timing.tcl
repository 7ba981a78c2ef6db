# Flat timing of a hierarchy at one corner, from both levels' hand-off netlists and
# parasitics, with the top's shipped constraints. Those count the port budgets from the
# mean clock arrival at the top's own flops, as the top's sign-off does, where the tiles
# are Liberty models and their registers are not among the top's; the shipped file holds
# that arrival as a figure for each corner (pfe_corner selects it). So the port slacks
# here are comparable with sign-off's, and the run compares them.

source [file dirname [info script]]/timing_summary.tcl

read_lef $env(FLAT_TECH_LEF)
foreach lef $env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $env(FLAT_LIBS) {
  read_liberty $lib
}

# the block's netlist first, so that the top links its copies to it
read_verilog $env(FLAT_BLOCK_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design -hier $env(FLAT_TOP)

set corner $env(FLAT_CORNER)
set pfe_corner $corner
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

read_spef $env(FLAT_TOP_SPEF)
# the block's copies by query of the hierarchy, which names each copy's module apart
set copies {}
foreach module_instance [[ord::get_db_block] getModInsts] {
  set module_name [[$module_instance getMaster] getName]
  if {$module_name eq $env(FLAT_BLOCK) || [string match "$env(FLAT_BLOCK)_*" $module_name]} {
    lappend copies [$module_instance getHierarchicalName]
  }
}
if {[llength $copies] == 0} {
  error "flat timing: $env(FLAT_TOP) holds no copy of $env(FLAT_BLOCK)"
}
foreach copy $copies {
  read_spef -path $copy $env(FLAT_BLOCK_SPEF)
}
puts "flat timing: $env(FLAT_TOP) with [llength $copies] copies of $env(FLAT_BLOCK) at $corner"

set reports $env(FLAT_REPORTS)
file mkdir $reports
set name $env(FLAT_TOP)

# worst paths of each kind: hold and setup overall, and those that cross between the
# levels at a copy's pins
set out [open $reports/flat_${corner}_hold.txt w]
with_output_to_variable text {
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
puts $out $text
close $out

set crossing_pins {}
foreach copy $copies {
  lappend crossing_pins {*}[get_pins $copy/*]
}
set out [open $reports/flat_${corner}_levels.txt w]
with_output_to_variable text {
  report_checks -path_delay max -through $crossing_pins -group_path_count 10 -format full_clock_expanded -digits 1
  report_checks -path_delay min -through $crossing_pins -group_path_count 10 -format full_clock_expanded -digits 1
}
puts $out $text
close $out

with_output_to_variable text {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
set out [open $reports/flat_${corner}_setup.txt w]
puts $out $text
close $out

# The summary is written also when a slack is missed; a miss that the pending list does
# not hold (NAME_flat_CORNER_setup, _hold) then stops the run. check_setup's findings
# are listed only, since sign-off judges the constraints.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
if {![string is double -strict $setup] || abs($setup) > 1e6} {
  error "flat timing: no timed path"
}
set register_slacks {}
foreach kind {max min} {
  set worst ""
  foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay $kind] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  lappend register_slacks [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set level_slacks {}
foreach kind {max min} {
  set worst ""
  foreach path [find_timing_paths -through $crossing_pins -path_delay $kind] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  lappend level_slacks [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set misses {}
foreach {kind slack} [list setup $setup hold $hold] {
  if {$slack < 0 && ![listed_as_pending $env(FLAT_PENDING) ${name}_flat_${corner}_$kind]} {
    lappend misses [format "%s slack %.1f ps" $kind $slack]
  }
}

# The worst port slacks against those of the top's sign-off of the same layout, within
# 1 ps. A larger difference must be explained in the pending list (NAME_flat_CORNER_ports).
set port_lines {}
set port_differs 0
set signoff [signoff_port_slacks $env(FLAT_SIGNOFF) $env(FLAT_DEF) func $corner]
set flat [worst_port_slacks]
foreach kind [port_slack_kinds] {
  set line [compare_port_slack $kind [dict get $flat $kind] [dict get $signoff $kind] 1.0]
  lappend port_lines $line
  if {[string match "*FAIL*" $line]} {
    set port_differs 1
  }
}
if {$port_differs && ![listed_as_pending $env(FLAT_PENDING) ${name}_flat_${corner}_ports]} {
  lappend misses "port slacks differ from sign-off's by more than 1 ps"
}

utl::teeStringBegin
with_output_to_variable printed { check_setup -verbose }
set setup_check "[utl::teeStringEnd]$printed"

set out [open $reports/flat_${corner}_summary.txt w]
puts $out "flat timing of $name with [llength $copies] copies of $env(FLAT_BLOCK) at $corner"
puts $out [format "setup worst %.1f ps, total %.1f ps, %d failing ends; hold worst %.1f ps, %d failing ends" \
  $setup $tns $failing $hold $hold_failing]
puts $out [format "register to register: setup worst %s ps, hold worst %s ps" {*}$register_slacks]
puts $out [format "across a copy's pins: setup worst %s ps, hold worst %s ps" {*}$level_slacks]
puts $out "ports, flat against the top's sign-off ($env(FLAT_SIGNOFF)):"
foreach line $port_lines {
  puts $out "  $line"
}
foreach miss $misses {
  puts $out "MISS $miss, not in the pending list"
}
puts $out "check_setup:"
puts $out [string trim $setup_check]
close $out
foreach line $port_lines {
  puts "flat timing, ports: $line"
}
if {[llength $misses] > 0} {
  error "flat timing at $corner: [join $misses {, }]"
}
