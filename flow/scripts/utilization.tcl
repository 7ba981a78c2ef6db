# Utilization as the plan defines it: the area of every placed standard cell (logic,
# flops, clock gates, buffers and taps; no fill or decap) over the core.
# Fails outside the bounds given, in percent, unless the key is listed in the pending
# file (listed_as_pending, timing_summary.tcl).

proc report_utilization {low high {pending ""} {key ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "utilization: the design has no core"
  }

  set cell_area 0.0
  set tap_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
  }
  if {$unplaced} {
    error "utilization: $unplaced cells are not placed"
  }

  set share [expr {100.0 * $cell_area / $core_area}]
  set line [format "utilization %.1f%% (cells %.1f um2 with %.1f um2 of taps, core %.1f um2)" \
    $share $cell_area $tap_area $core_area]
  puts $line
  if {$share < $low || $share > $high} {
    set miss "utilization [format %.1f $share]% lies outside $low% to $high%"
    if {$pending ne "" && [listed_as_pending $pending $key]} {
      puts "$miss, listed as $key in the pending list"
      return "$line; $miss, listed as $key in the pending list"
    }
    error $miss
  }
  return $line
}
