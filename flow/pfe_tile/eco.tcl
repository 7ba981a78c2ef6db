# Timing ECO on the routed tile: setup repaired on the extracted parasitics, the changed
# nets routed again, SLVT cells back to LVT where their paths allow, then fillers, the
# wiring checked, and the final database, netlist and parasitics. Repair before routing
# works on estimates: with the spare cells (release 1.2) the routed tile's setup read 4.6
# ps at sign-off, under the +9.2 ps that release 1.2 asks for (run 12A).

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
load_stage routed
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wires
set_dont_use $::env(FLOW_DONT_USE)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_OUT)/routed.spef
}

set reports $::env(FLOW_OUT)/eco
file mkdir $reports
# Setup only: the repair's own view of hold is pessimistic, and with hold repair it added
# 679 hold buffers (0.15 mW) to a tile whose routed hold stood at +4.6 ps already (run
# 12J). The global route stage's hold repair holds hold.
set_placement_padding -global -left 1 -right 1
repair_routed_timing -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) -skip_hold \
  -all_gains -rounds 10 -more_rounds \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M6]

# The repair leaves its own aims in the session, under which the tile read 12 ps less
# setup slack than a fresh session (run 12D): the constraints are read again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]
puts "after the repair, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLVT cells back to LVT where every path through them keeps the ECO's setup margin, one
# by one from the most slack down; the two flavours share outline and pins, so no wire
# changes. Registers, cells on clock nets and spare cells keep their flavour. Ends that
# the swaps together leave under the margin (or under what they had) take back the swaps
# on their worst paths, as do drivers of pins that the swaps leave over a limit.
proc slack_through {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
      return 1
    }
  }
  return 0
}
proc limit_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  regexp -all -inline -line {^\s*\S+(?=\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\))} $text
}

set block [ord::get_db_block]
set margin $::env(FLOW_ECO_SETUP_MARGIN)
set floor [expr {min($margin, [sta::worst_slack -max])}]
set violators_before [lmap pin [limit_violators] { string trim $pin }]
set candidates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin] || [$inst isDoNotTouch] || [on_clock $inst]} {
    continue
  }
  set slack [slack_through $inst]
  if {$slack >= $margin} {
    lappend candidates [list $slack [$inst getName] $master_name $twin]
  }
}
set swapped [dict create]
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry slack name master_name twin
  replace_cell $name $twin
  if {[slack_through [$block findInst $name]] < $margin} {
    replace_cell $name $master_name
  } else {
    dict set swapped $name $master_name
  }
}
set back 0
for {set pass 0} {$pass < 50 && [sta::worst_slack -max] < $floor} {incr pass} {
  foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 100] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $swapped $name]} {
        replace_cell $name [dict get $swapped $name]
        dict unset swapped $name
        incr back
      }
    }
  }
}
foreach pin [limit_violators] {
  if {[string trim $pin] in $violators_before} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [string trim $pin]]] -filter "direction == output"] {
    set name [get_full_name [get_property $driver instance]]
    if {[dict exists $swapped $name]} {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      incr back
    }
  }
}
puts "eco: [dict size $swapped] of [llength $candidates] SLVT cells to LVT, $back of them taken back"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Fillers in every gap of the rows, after routing: the decap cells have only their
# supply rails on M1, which the router already keeps clear of. Each threshold flavour
# has its own implant, so a gap takes fillers of its neighbours' flavour.
set fillers {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# wiring faults by metal, and the router's markers counted afresh
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/check.rpt
set report [open $reports/check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $markers router markers, $wiring_faults wiring faults"
save_stage final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUT)/final.v

# parasitics by the kit's extraction rules, after the database is saved
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_OUT)/final.spef
}
puts "after the timing ECO, extracted"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

if {$markers > 0 || $wiring_faults > 0} {
  error "route: $markers router markers and $wiring_faults wiring faults are left"
}
