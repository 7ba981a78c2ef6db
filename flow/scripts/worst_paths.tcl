# The ten worst setup paths at SS and hold paths at FF of the routed top, on sign-off's
# own extraction of that corner, with where each path starts and ends on the floorplan.
# One corner a session, as sign-off times them. Environment: TOP_INPUT (database),
# WORST_CORNER (ss or ff), WORST_SPEF (sign-off's parasitics of that corner), WORST_KIND
# (max or min), WORST_REPORT (output).

source [file dirname [info script]]/../pfe_top/read.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $env(WORST_SPEF)
# The port budgets count from the register whose clock arrives nearest the mean, so the
# constraints are read once the tree is propagated and its wires are loaded, as sign-off
# reads them. Read before the parasitics, they took a register of another arrival as
# the reference, and the engine port's paths read 22.5 ps under sign-off's (run 13G).
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

# the floorplan's region of a point, in um
set tile_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getName]]
  }
}
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc region_of {x y} {
  foreach entry $::region_boxes {
    lassign $entry name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  foreach entry $::tile_boxes {
    lassign $entry name x0 y0 x1 y1 master
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return "$name ([string map {fakeram_ SRAM_} $master])"
    }
  }
  return "band"
}
# place of a path's start or end: a port's pin, or the instance of a pin
proc place_of {pin_name} {
  set block $::block
  set dbu $::dbu
  set bterm [$block findBTerm $pin_name]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set where "port"
  } else {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "worst paths: no instance for $pin_name"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set where [region_of $x $y]
  }
  format "(%.0f, %.0f) %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $where
}

set paths [find_timing_paths -path_delay $env(WORST_KIND) -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < 10} {
  error "worst paths: [llength $paths] paths found, 10 asked"
}
set out [open $env(WORST_REPORT) w]
puts $out [format "%s paths, corner %s, func mode, sign-off's parasitics ([file tail $env(WORST_SPEF)]); slack in ps; places in um (x, y) with their region" \
  [expr {$env(WORST_KIND) eq "max" ? "setup" : "hold"}] [string toupper $env(WORST_CORNER)]]
set count 0
foreach path [lsort -real -index 0 [lmap p $paths {list [get_property $p slack] $p}]] {
  lassign $path slack p
  set start [get_full_name [get_property $p startpoint]]
  set end [get_full_name [get_property $p endpoint]]
  incr count
  puts $out [format "%2d %7.1f  %s -> %s" $count $slack $start $end]
  puts $out [format "            from %s" [place_of $start]]
  puts $out [format "            to   %s" [place_of $end]]
  if {$count == 10} {
    break
  }
}
close $out
puts "worst paths: $count written to $env(WORST_REPORT)"
