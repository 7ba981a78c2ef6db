# Reports of the placed or the routed top: channels between tiles, the orientation of the
# tiles and SRAMs, the keep-outs around the macros, utilization as the plan defines it,
# SLVT share of the top's cells, and timing. The placed top is timed at the slow corner
# with ideal clocks against the placement goal; the routed top with its extracted
# parasitics and propagated clocks at both corners, where no setup or hold slack may be
# negative unless the pending list holds it.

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

# Tile orientation, judged by the row that each tile stands in: the upper row upright
# (R0), the lower row turned by 180 degrees (R180)
set upper_bottom [lindex $row_bottoms end]
set lower_bottom [lindex $row_bottoms 0]
set upright 0
set turned 0
foreach bottom $row_bottoms {
  foreach entry [dict get $rows $bottom] {
    set name [lindex $entry 2]
    set orientation [[$block findInst $name] getOrient]
    if {$bottom == $upper_bottom} {
      if {$orientation eq "R0"} {
        incr upright
      } else {
        lappend misses "tile $name in the upper row is placed $orientation, not R0"
      }
    } elseif {$bottom == $lower_bottom} {
      if {$orientation eq "R180"} {
        incr turned
      } else {
        lappend misses "tile $name in the lower row is placed $orientation, not R180"
      }
    } else {
      lappend misses "tile $name stands in neither the upper nor the lower row"
    }
  }
}
set upper_count [llength [dict get $rows $upper_bottom]]
set lower_count [expr {$upper_bottom == $lower_bottom ? 0 : [llength [dict get $rows $lower_bottom]]}]
say $summary "tile orientation: $upright of $upper_count tiles in the upper row R0, $turned of $lower_count in the lower row R180"

# SRAMs in facing pairs. The pairs are taken from the placement: along each row of SRAMs
# from the west, the first and the second, the third and the fourth, and so on. The west
# SRAM of a pair is mirrored (MY), so that its pins face the east one's across the pair's
# channel, and the east one stands upright (R0).
set sram_rows {}
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "pfe_tile"} {
    set box [$inst getBBox]
    dict lappend sram_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
    incr sram_count
  }
}
if {$sram_count == 0} {
  error "$stage top: no SRAM"
}
set pairs 0
set west_mirrored 0
set east_upright 0
set pair_channels {}
foreach bottom [lsort -integer [dict keys $sram_rows]] {
  set ordered [lsort -integer -index 0 [dict get $sram_rows $bottom]]
  if {[llength $ordered] % 2} {
    lappend misses [format "SRAM %s has no partner in its row at %.3f um" [lindex $ordered end 2] [um $bottom]]
    set ordered [lrange $ordered 0 end-1]
  }
  foreach {west east} $ordered {
    lassign $west west_min west_max west_name west_orientation
    lassign $east east_min east_max east_name east_orientation
    incr pairs
    lappend pair_channels [um [expr {$east_min - $west_max}]]
    if {$west_orientation eq "MY"} {
      incr west_mirrored
    } else {
      lappend misses "SRAM $west_name, the west one of its pair with $east_name, is placed $west_orientation, not MY"
    }
    if {$east_orientation eq "R0"} {
      incr east_upright
    } else {
      lappend misses "SRAM $east_name, the east one of its pair with $west_name, is placed $east_orientation, not R0"
    }
  }
}
set pair_channels [lsort -real $pair_channels]
say $summary [format "SRAM orientation: %d SRAMs, %d facing pairs in %d rows with channels of %.3f to %.3f um,\
  %d west ones MY, %d east ones R0" \
  $sram_count $pairs [dict size $sram_rows] [lindex $pair_channels 0] [lindex $pair_channels end] $west_mirrored $east_upright]

# Keep-outs. The floorplan cuts the rows a halo away from every macro, tiles and SRAMs
# alike, with the halo that its tapcell command is given; the halo is read from there,
# so that this check follows the floorplan. No row open to cells and no cell may lie
# inside a halo. The grid stage puts empty rows back at the heights that the cut left
# without a row, each under a hard placement blockage; those are counted apart.
proc floorplan_halo {text option} {
  if {![regexp -line "^\\s*tapcell\\s.*\\s$option\\s+(\\S+)" $text -> value]} {
    error "keep-outs: the floorplan's tapcell command sets no $option"
  }
  if {[regexp {^\$(\w+)$} $value -> name] &&
      ![regexp -line "^\\s*set\\s+$name\\s+(\\S+)\\s*$" $text -> value]} {
    error "keep-outs: the floorplan does not set $name, its tapcell command's $option"
  }
  if {![string is double -strict $value] || $value <= 0} {
    error "keep-outs: the floorplan's tapcell command has $option '$value', not a width"
  }
  return $value
}
set floorplan_file [file dirname [info script]]/floorplan.tcl
set floorplan_source [open $floorplan_file]
set floorplan_text [regsub -all {\\\n\s*} [read $floorplan_source] " "]
close $floorplan_source
set halo_x [floorplan_halo $floorplan_text -halo_width_x]
set halo_y [floorplan_halo $floorplan_text -halo_width_y]

set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halos [list [$inst getName] [expr {[$box xMin] - round($halo_x * $dbu)}] \
      [expr {[$box yMin] - round($halo_y * $dbu)}] [expr {[$box xMax] + round($halo_x * $dbu)}] \
      [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
}

# the macro whose halo a box overlaps, or "" (touching is clear)
proc halo_entered {halos box} {
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  foreach halo $halos {
    lassign $halo name x_min y_min x_max y_max
    if {$left < $x_max && $right > $x_min && $bottom < $y_max && $top > $y_min} {
      return $name
    }
  }
  return ""
}

set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard_blockages [$blockage getBBox]
  }
}
set clear_rows 0
set blocked_rows 0
set entering_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set macro [halo_entered $halos $box]
  if {$macro eq ""} {
    incr clear_rows
    continue
  }
  set covered 0
  foreach blockage $hard_blockages {
    if {[$blockage xMin] <= [$box xMin] && [$blockage xMax] >= [$box xMax] &&
        [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    incr blocked_rows
  } else {
    lappend entering_rows [list [$row getName] $macro]
  }
}
set cell_total 0
set inside_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cell_total
  set macro [halo_entered $halos [$inst getBBox]]
  if {$macro ne ""} {
    lappend inside_cells [list [$inst getName] $macro]
  }
}
say $summary [format "keep-outs: halo %.3f um beside and %.3f um above and below each of %d macros;\
  %d rows clear of the halos, %d inside under hard blockages, %d inside and open to cells; %d of %d cells inside" \
  $halo_x $halo_y [llength $halos] $clear_rows $blocked_rows [llength $entering_rows] [llength $inside_cells] $cell_total]
if {[llength $entering_rows] > 0} {
  lassign [lindex $entering_rows 0] name macro
  lappend misses "[llength $entering_rows] rows open to cells enter a macro's halo, such as $name (halo of $macro)"
}
if {[llength $inside_cells] > 0} {
  lassign [lindex $inside_cells 0] name macro
  lappend misses "[llength $inside_cells] cells lie inside a macro's halo, such as $name (halo of $macro)"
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
