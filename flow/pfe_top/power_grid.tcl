# Power grid of pfe_top. The band and the strips get rails on M1 and M2 and straps on M5
# and M6 like the tile's; M7 straps run over the whole core, tiles included, and take the
# tiles' M6 supply pins and the SRAMs' grids. The chip's M8 straps are to feed the M7
# straps where they cross them (power.sources in the sign-off configuration).

source [file dirname [info script]]/read.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. M7 takes a VDD and a VSS strap of 0.544 um (the widest that M7
# allows) in every 5.4 um, which gives the tiles' M6 supply pins a strap pair every
# 5.4 um along their length. At a 10.8 um pitch the drop from the feed points to the
# tiles was 2.7% of the supply, over the top's share of 2%: the drop analysis draws a
# tile's current from the middle of each of its 0.288 um M6 pins, and most of the drop
# lay on the pins between there and the nearest straps. The straps take about a
# quarter of M7 and leave the rest to the north and south buses over the tiles.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the via spacing rule above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Tiles: their M6 supply pins meet the M7 straps of the core grid that cross them.
define_pdn_grid -name tiles -macro -cells {pfe_tile} -grid_over_boundary -voltage_domains CORE -halo 1.08
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their supply pins run along M4 across each macro; M5 straps cross them and join
# the core grid's M6 above.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -grid_over_boundary -voltage_domains CORE -halo {2.0 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Where a channel's M6 strap runs on into a tile's M6 pin under an M7 strap, the core
# grid and the tile grid each put a V6 array on the same crossing, and the cuts of the
# two arrays stand closer than the V6 spacing allows. Of two V6 arrays of a net that
# overlap, the smaller goes; the larger one covers the crossing.
proc remove_overlapping_v6 {net_name} {
  set rows [dict create]
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getBottomLayer] getName] ne "M6"} {
        continue
      }
      dict lappend rows [expr {[$box yMin] + [$box yMax]}] $box
    }
  }
  set removed {}
  dict for {row boxes} $rows {
    foreach a $boxes {
      foreach b $boxes {
        if {$a eq $b || $a in $removed || $b in $removed} {
          continue
        }
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a xMax] - [$a xMin] < [$b xMax] - [$b xMin]} {
          lappend removed $a
        }
      }
    }
  }
  foreach box $removed {
    puts [format "power grid: %s V6 array at (%.3f, %.3f) lies on a larger one, removed" $net_name \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    odb::dbSBox_destroy $box
  }
}
remove_overlapping_v6 VDD
remove_overlapping_v6 VSS

# Rows in the channels and side margins beside the tile rows, each under a hard
# placement blockage. They hold no cell, so they need no tap, fill or rail, and are
# made after the grid so that they get none. The tiles and their channels take the whole
# width of the core at those heights, and a placement check that numbers rows by
# height stops where a height has no row. Left open, such rows filled with logic that
# closed the channel between two tiles to the buses for the south edge.
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set core [$block getCoreArea]
set macro_halo [expr {round(2.0 * $dbu)}]
set shortest_row [expr {round(5.0 * $dbu)}]

set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [lindex [$row getOrigin] 1] 1
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

set channel_rows 0
set index 0
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height; incr index} {
  if {[dict exists $row_heights $y]} {
    continue
  }

  # the stretches of this height that no macro or halo covers
  set free [list [list [$core xMin] [$core xMax]]]
  foreach box $macro_boxes {
    if {[$box yMax] <= $y || [$box yMin] >= $y + $row_height} {
      continue
    }
    set low [expr {[$box xMin] - $macro_halo}]
    set high [expr {[$box xMax] + $macro_halo}]
    set pieces {}
    foreach piece $free {
      lassign $piece start end
      if {$high <= $start || $low >= $end} {
        lappend pieces $piece
        continue
      }
      if {$low > $start} {
        lappend pieces [list $start $low]
      }
      if {$high < $end} {
        lappend pieces [list $high $end]
      }
    }
    set free $pieces
  }

  # on the site grid, every other row flipped as in the core's own rows
  foreach piece $free {
    lassign $piece start end
    set start [expr {[$core xMin] + int(ceil(double($start - [$core xMin]) / $site_width)) * $site_width}]
    set end [expr {[$core xMin] + int(floor(double($end - [$core xMin]) / $site_width)) * $site_width}]
    if {$end - $start < $shortest_row} {
      continue
    }
    set orientation [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block CHANNEL_ROW_$channel_rows $row_site $start $y $orientation HORIZONTAL \
      [expr {($end - $start) / $site_width}] $site_width
    odb::dbBlockage_create $block $start $y $end [expr {$y + $row_height}]
    incr channel_rows
  }
}
puts "power grid: $channel_rows rows under blockages in the channels and margins"

save_stage grid
