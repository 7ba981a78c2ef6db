# Reports of the placed or the routed top: channels between tiles, utilization as the
# plan defines it, SLVT share of the top's cells, and timing. The placed top is timed at
# the slow corner with ideal clocks against the placement goal; the routed top with its
# extracted parasitics and propagated clocks at both corners, where no setup or hold
# slack may be negative unless the pending list holds it.

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/../scripts/timing_summary.tcl
source [file dirname [info script]]/../scripts/router_markers.tcl

set stage $env(TOP_REPORT_STAGE)
set folder $env(TOP_REPORTS)
file mkdir $folder
set summary [open $folder/${stage}_summary.txt w]
set misses {}

proc say {channel text} {
  puts $text
  puts $channel $text
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Channels: the gap between neighbouring tiles of each row, which the specification
# holds to 12 um, and the band between the rows.
set rows {}
foreach tile [instances_of pfe_tile] {
  set box [$tile getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$tile getName]]
}
if {![dict size $rows]} {
  error "$stage top: no tile"
}
set widest 0.0
set channels 0
set row_bottoms [lsort -integer [dict keys $rows]]
foreach bottom $row_bottoms {
  set ordered [lsort -integer -index 0 [dict get $rows $bottom]]
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    lassign [lindex $ordered [expr {$i - 1}]] west_min west_max west_name
    lassign [lindex $ordered $i] east_min east_max east_name
    set gap [um [expr {$east_min - $west_max}]]
    set widest [expr {max($widest, $gap)}]
    incr channels
    say $summary [format "channel %-10s %-10s %7.3f um" $west_name $east_name $gap]
  }
}
set lower_top 0
foreach entry [dict get $rows [lindex $row_bottoms 0]] {
  lassign $entry x_min x_max name
  set lower_top [expr {max($lower_top, [[[$block findInst $name] getBBox] yMax])}]
}
say $summary [format "band between the tile rows %.3f um" [um [expr {[lindex $row_bottoms end] - $lower_top}]]]
say $summary [format "widest tile channel %.3f um (limit 12)" $widest]
if {$widest > 12.0} {
  lappend misses [format "a tile channel is %.3f um wide, over 12 um" $widest]
}
if {[llength $row_bottoms] != 2 || $channels != 6} {
  lappend misses "the tiles stand in [llength $row_bottoms] rows with $channels channels, not in two rows of four"
}

# Utilization: the top's cells, taps included, the SRAMs and the tiles over the core.
# Fill and decap count in neither. The SLVT share counts the top's cells without taps, as
# at the tile.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set tile_area 0.0
set sram_area 0.0
set cell_area 0.0
set cell_count 0
set slvt_count 0
set flop_count 0
set scan_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$master getName]
  if {$name eq "pfe_tile"} {
    set tile_area [expr {$tile_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cell_count
    if {[string match "*_ASAP7_75t_SL" $name]} {
      incr slvt_count
    }
    if {[string match "DFF*" $name]} {
      incr flop_count
    }
    if {[string match "SDF*" $name]} {
      incr scan_count
    }
  }
}
if {$cell_count == 0} {
  error "$stage top: no cells of the top's own"
}
set utilization [expr {100.0 * ($tile_area + $sram_area + $cell_area) / $core_area}]
say $summary [format "core %.0f um2: tiles %.0f, SRAMs %.0f, top cells and taps %.0f (%d cells without taps)" $core_area $tile_area $sram_area $cell_area $cell_count]
say $summary [format "utilization %.1f %% (start target 62)" $utilization]
if {$utilization < 58.0 || $utilization > 73.0} {
  lappend misses [format "utilization %.1f %% lies outside 58 %% to 73 %%" $utilization]
}
say $summary [format "flops: %d scan, %d without scan" $scan_count $flop_count]
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
say $summary [format "SLVT cells %d of %d, %.1f %% (limit 25)" $slvt_count $cell_count $slvt_share]
if {$slvt_share > 25.0} {
  lappend misses [format "SLVT share %.1f %% is over 25 %%" $slvt_share]
}

# Port registers in their strips
foreach region [$block getRegions] {
  set inside 0
  set outside 0
  foreach box [$region getBoundaries] {
    set region_box $box
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set location [$inst getBBox]
      if {[$location xMin] >= [$region_box xMin] && [$location xMax] <= [$region_box xMax] &&
          [$location yMin] >= [$region_box yMin] && [$location yMax] <= [$region_box yMax]} {
        incr inside
      } else {
        incr outside
      }
    }
  }
  say $summary [format "region %s: %d cells inside, %d outside" [$region getName] $inside $outside]
  if {$outside > 0 || $inside == 0} {
    lappend misses "region [$region getName] holds $inside cells, $outside lie outside it"
  }
}

set period [get_property [get_clocks clk] period]
if {$stage eq "placed"} {

  # setup at the slow corner, ideal clocks, placement parasitics
  estimate_parasitics -placement
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set goal [expr {-0.05 * $period}]
  say $summary [format "worst setup slack %.1f ps, TNS %.1f ps, period %.1f ps (goal: no worse than %.1f, %s)" \
    $worst $total $period $goal [expr {$worst >= $goal ? "met" : "missed"}]]
  if {$worst < $goal} {
    if {[info exists env(TOP_PENDING)] && [listed_as_pending $env(TOP_PENDING) pfe_top_placed_setup]} {
      say $summary "setup slack under the goal, listed as pfe_top_placed_setup in the pending list"
    } else {
      lappend misses [format "setup slack %.1f ps misses the placement goal of %.1f ps" $worst $goal]
    }
  }
} else {

  # both corners, propagated clocks, extracted parasitics
  set ::clock_tree_built 1
  read_sdc $env(TOP_SDC)
  set_propagated_clock [all_clocks]
  read_spef $env(TOP_SPEF)
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set failing [sta::endpoint_violation_count max]
  set hold [sta::worst_slack -min]
  say $summary [format "setup worst %.1f ps, total %.1f ps, %d failing ends; hold worst %.1f ps (SS and FF)" \
    $worst $total $failing $hold]
  foreach {kind slack} [list setup $worst hold $hold] {
    if {$slack < 0} {
      if {[listed_as_pending $env(TOP_PENDING) pfe_top_${stage}_$kind]} {
        say $summary "$kind slack below 0, listed as pfe_top_${stage}_$kind in the pending list"
      } else {
        lappend misses [format "%s slack %.1f ps is below 0" $kind $slack]
      }
    }
  }
  # the router's markers after fill, counted by the ECO stage, the last to route
  set markers [read_marker_count $env(TOP_REPORTS)/recover/markers.txt]
  say $summary "router markers $markers"
  if {$markers > 0} {
    if {[listed_as_pending $env(TOP_PENDING) pfe_top_route_markers]} {
      say $summary "router markers listed as pfe_top_route_markers in the pending list"
    } else {
      lappend misses "$markers router markers"
    }
  }
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $folder/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $folder/${stage}_hold_paths.txt
}
foreach miss $misses {
  say $summary "MISS $miss"
}
close $summary

report_checks -path_delay max -group_path_count 40 -format end > $folder/${stage}_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $folder/${stage}_paths_short.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${stage}_electrical.txt
report_design_area

# a limit of the floorplan or a slack that the top misses stops the flow
if {[llength $misses] > 0} {
  error "$stage top: [llength $misses] limit(s) missed, see $folder/${stage}_summary.txt"
}
