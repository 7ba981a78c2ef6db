# Global route of pfe_top and repair on the global routes

source [file dirname [info script]]/read.tcl
set_dont_use $env(TOP_REPAIR_DONT_USE)
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

# Layers. M1 holds the cells' pins and rails; clock nets keep to the thicker M4 to M7.
# Over the tiles the router finds only what their abstract leaves free: the M6
# corridors and M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $env(TOP_LAYER_ADJUSTMENT)

set reports $env(TOP_REPORTS)/global_route
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# The levels balanced again, on the global routes. The clock tree stage balances the
# top's registers against the tiles' on placement estimates, which the routed top missed
# by 25 to 40 ps: the tiles' registers came 10.9 ps early in release 1.1 and 28.6 ps late
# on release 1.2's first build (run 12F), while the global routes of that build had
# foretold 26.6 ps. A delay cell goes in front of the early side, at the clk pin, until
# the levels lie within the tolerance.
source [file dirname [info script]]/clock_latency.tcl
set tile_liberty [tile_liberty $env(TOP_LIBS)]
set register_pins [register_clock_pins clk]
proc level_difference {} {
  lassign [arrival_statistics $::register_pins] register_mean
  set sum 0.0
  dict for {name values} [tile_register_arrivals $::tile_liberty] {
    set sum [expr {$sum + [lindex $values 4]}]
  }
  expr {$register_mean - $sum / 8}
}
proc delay_in_front {side} {
  set clock_net [[$::block findBTerm clk] getNet]
  set tile_side {}
  set register_side {}
  foreach iterm [$clock_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match clock_spine_* $name] || [string match clock_tile_delay_* $name]} {
      lappend tile_side $iterm
    } else {
      lappend register_side $iterm
    }
  }
  # The register side holds the registers' tree and the spare flops' own, which follows
  # the registers' arrival, so a delay cell goes in front of both.
  set loads [expr {$side eq "tile" ? $tile_side : $register_side}]
  set load [lindex $loads 0]
  set count 1
  while {[$::block findInst clock_${side}_delay_${count}_buffer] ne "NULL"} {
    incr count
  }
  set name clock_${side}_delay_${count}
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_buffer]
  $inst setLocation {*}[[$load getInst] getLocation]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  foreach load $loads {
    set held [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $net
    [$load getInst] setDoNotTouch $held
  }
  [$inst findITerm A] connect $clock_net
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  return ${name}_buffer
}
set_placement_padding -global -left 1 -right 1
global_route -start_incremental
for {set delays 0} {1} {incr delays} {
  set difference [level_difference]
  puts [format "global route: top registers less tile registers %+.1f ps" $difference]
  if {abs($difference) < $env(TOP_LEVEL_TOLERANCE) || $delays >= 4} {
    break
  }
  set cell [delay_in_front [expr {$difference > 0 ? "tile" : "register"}]]
  puts "global route: $cell in front of the early side"
  detailed_placement
  estimate_parasitics -global_routing
}
if {abs($difference) >= $env(TOP_LEVEL_TOLERANCE)} {
  error [format "global route: the levels stay %+.1f ps apart after %d delay cells" $difference $delays]
}

# The spare flops' own trees, balanced again on the global routes. The clock tree stage
# brings their mean arrival to within 12 ps of the registers' on placement estimates,
# which read those trees' long wires slower than the routes do: on run 13E's global
# routes the spare flops of clk came 45.8 ps before the registers (placement estimate:
# 4.6 ps after), on its routed top 41.4 ps before, and a register that an ECO put on a
# spare flop missed setup by 39.7 ps at sign-off. A delay cell goes in front of the
# tree's first buffer until the spare flops come no more than 12 ps before the
# registers.
proc spare_clock_pins {clock_name spares} {
  set found {}
  foreach pin [register_clock_pins $clock_name] {
    set spare [string match "spare_*" [get_full_name [get_property $pin instance]]]
    if {$spare == $spares} {
      lappend found $pin
    }
  }
  return $found
}
proc spare_delay_in_front {root count} {
  set target [$::block findInst "clock_spares_${root}_buffer"]
  set input [$target findITerm A]
  set feed [$input getNet]
  set name "clock_spares_${root}_route_delay_$count"
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_buffer]
  $inst setLocation {*}[$target getLocation]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  set held [$target isDoNotTouch]
  set feed_held [$feed isDoNotTouch]
  $target setDoNotTouch 0
  $feed setDoNotTouch 0
  $input disconnect
  $input connect $net
  [$inst findITerm A] connect $feed
  $target setDoNotTouch $held
  $feed setDoNotTouch $feed_held
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  return ${name}_buffer
}
foreach root {clk cfg_clk} {
  if {[$block findInst "clock_spares_${root}_buffer"] eq "NULL"} {
    continue
  }
  set spare_pins [spare_clock_pins $root 1]
  set reference_pins [spare_clock_pins $root 0]
  for {set count 0} {1} {incr count} {
    lassign [arrival_statistics $spare_pins] spare_mean
    lassign [arrival_statistics $reference_pins] reference_mean
    puts [format "global route: spare flops of %s at %.1f ps, registers at %.1f ps" $root $spare_mean $reference_mean]
    if {$spare_mean >= $reference_mean - 12.0 || $count >= 6} {
      break
    }
    set cell [spare_delay_in_front $root $count]
    puts "global route: $cell in front of the spare flops' tree"
    detailed_placement
    estimate_parasitics -global_routing
  }
  if {$spare_mean < $reference_mean - 12.0} {
    error [format "global route: the spare flops of %s stay %.1f ps before the registers" $root \
      [expr {$reference_mean - $spare_mean}]]
  }
}

# Repair on the global routes: setup with scan_en held at 0, hold with it free, then
# legal places and routes for the changed nets. No electrical repair here: on the
# global routes it buffered 20,000 of the 48,000 nets of the top against coupling over
# the tiles, which no limit of the specification asks for, while the placed top's
# electrical repair left no slew or capacitance violation by the libraries' limits.
# The repair runs inside an incremental global route, so that only the nets that it
# changes are routed again, on the routes that it timed: routing every net afresh
# after the repair threw the slack from about -40 to -90 and -150 ps (runs K, L).
repair_timing -setup -setup_margin 0
free_scan_enable
# No mode times scan_en's own paths: both sign-off modes hold it constant, and the
# integration notes ("Scan") have it change only while the test clock stands still,
# between shift and capture. Its paths to the SE pins therefore get no hold padding;
# it is free here only so that the shift paths get their hold repair.
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin $env(TOP_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt

estimate_parasitics -global_routing
puts "after global route repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
write_guides $env(TOP_STAGE_DIR)/global_route.guide
save_stage global_route
