# pfe_top floorplan: die from the tiles' outline and the target utilization, tiles in two
# rows of four around a central band of SRAMs, pins and taps. The port-register strips
# are made after the scan swap, which replaces the flops (strips.tcl).
# All sizes are in um.

source [file dirname [info script]]/read.tcl

set site_width 0.054
set row_height 0.270

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# macros by query
set tiles [instances_of pfe_tile]
set bead_banks [instances_of fakeram_256x128]
set force_banks [instances_of fakeram_256x64]
foreach {kind list} [list tiles $tiles "bead store banks" $bead_banks "force store banks" $force_banks] {
  if {[llength $list] != 8} {
    error "floorplan: expected 8 $kind, found [llength $list]"
  }
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

lassign [master_size [lindex $tiles 0]] tile_width tile_height
lassign [master_size [lindex $bead_banks 0]] sram_width bead_height
lassign [master_size [lindex $force_banks 0]] force_width force_height
puts "floorplan: tile $tile_width x $tile_height, SRAMs $sram_width x $bead_height and $force_width x $force_height"

# chain order from the netlist: the tile whose ch_in_valid no other tile drives comes first
proc tile_driving {tile pin_name} {
  set net [[$tile findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [$tile getMaster]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set next_of {}
set first ""
foreach tile $tiles {
  set previous [tile_driving $tile ch_in_valid]
  if {$previous eq ""} {
    set first $tile
  } else {
    dict set next_of [$previous getName] $tile
  }
}
set chain [list $first]
while {[dict exists $next_of [[lindex $chain end] getName]]} {
  lappend chain [dict get $next_of [[lindex $chain end] getName]]
}
if {[llength $chain] != 8} {
  error "floorplan: the chain through the tiles has [llength $chain] tiles, not 8"
}
puts "floorplan: chain [lmap tile $chain {$tile getName}]"

# Sizes of the plan. Channels between tiles stay under the specification's 12 um; the
# strips hold the port registers of the north and south edges; the side margins carry
# the chain's entry at tile 0, its exit at tile 7 and the hop from tile 3 to tile 4.
set channel 10.044
set side_margin 10.044
set strip_height [expr {30 * $row_height}]
set die_margin 1.08
set macro_halo 2.0
set row_halo 1.08
set pair_channel 20.0
set target_utilization 0.62

# Area to place: the tiles, the SRAMs and the top's own cells after the scan swap (each
# flop grows to its scan twin's area).
set tile_area [expr {8 * $tile_width * $tile_height}]
set sram_area [expr {8 * $sram_width * $bead_height + 8 * $force_width * $force_height}]
set cell_area 0.0
set scan_growth 0.0
set library_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set library_masters [$master getName] $master
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set twin [regsub {^DFFHQN} [$master getName] SDFH]
  if {$twin ne [$master getName] && [dict exists $library_masters $twin]} {
    set twin_master [dict get $library_masters $twin]
    set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
set placed_area [expr {$tile_area + $sram_area + $cell_area + $scan_growth}]
puts [format "floorplan: tiles %.0f, SRAMs %.0f, top cells %.0f, scan growth %.0f um2" $tile_area $sram_area $cell_area $scan_growth]

# SRAM pairs: as many side by side in each half of the band as fit beside the room kept
# at the band's ends, in as many rows as the eight banks of a store need. The east end
# keeps room for the link logic and, beside it, a lane for the chain hop from tile 3
# down to tile 4.
set band_west_room 24.0
set band_east_room 50.0
set pair_gap 4.0
set row_gap 12.0
set pair_width [expr {2 * $sram_width + $pair_channel}]

# Core width from the tile row, core height from the utilization; the band takes what
# the rows and strips leave, but never less than the bead store's rows of SRAMs.
set core_width [snap [expr {2 * $side_margin + 4 * $tile_width + 3 * $channel}] $site_width]
set half_width [expr {$core_width / 2}]
set pairs_per_row [expr {max(1, int(($half_width - max($band_west_room, $band_east_room)) / ($pair_width + $pair_gap)))}]
set pairs_per_row [expr {min(4, $pairs_per_row)}]
set pair_rows [expr {int(ceil(4.0 / $pairs_per_row))}]
puts "floorplan: $pairs_per_row SRAM pairs a row, $pair_rows rows for each store"

set core_height [expr {$placed_area / $target_utilization / $core_width}]
set band_height [expr {$core_height - 2 * $tile_height - 2 * $strip_height}]
set least_band [expr {$pair_rows * $bead_height + ($pair_rows - 1) * $row_gap + 2 * $macro_halo + 8 * $row_height}]
if {$band_height < $least_band} {
  puts "floorplan: band of [format %.1f $band_height] um is below the SRAM rows, set to [format %.1f $least_band] um"
  set band_height $least_band
}
set band_height [snap $band_height [expr {2 * $row_height}]]
set core_height [expr {2 * $tile_height + 2 * $strip_height + $band_height}]
set core_height [snap $core_height [expr {2 * $row_height}]]
set band_height [expr {$core_height - 2 * $tile_height - 2 * $strip_height}]

set core_x [snap $die_margin $site_width]
set core_y [snap $die_margin $row_height]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "floorplan: die %.3f x %.3f, core %.3f x %.3f, band %.3f um high" $die_width $die_height $core_width $core_height $band_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $env(TOP_PLATFORM_DIR)/openRoad/make_tracks.tcl

# Tiles. The upper row is upright and the chain runs west to east through it; the lower
# row is turned by 180 degrees so that its chain runs east to west and every tile's
# return pins face the band.
set lower_row_y [expr {$core_y + $strip_height}]
set band_y [expr {$lower_row_y + $tile_height}]
set upper_row_y [expr {$band_y + $band_height}]
set band_center [expr {$band_y + $band_height / 2}]

for {set position 0} {$position < 8} {incr position} {
  set tile [lindex $chain $position]
  if {$position < 4} {
    set column $position
    set y $upper_row_y
    set orientation R0
  } else {
    set column [expr {7 - $position}]
    set y $lower_row_y
    set orientation R180
  }
  set x [expr {$core_x + $side_margin + $column * ($tile_width + $channel)}]
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation
}

# SRAMs stand upright in facing pairs: the west bank of a pair is mirrored (MY) so that
# its pins, on its west edge when upright, face the east bank across the pair's channel.
# The bead store fills the west half of the band beside the feeder and the force store
# the east half beside the merge. The band's ends keep room for the register port and
# resets in the west and the link logic in the east. Rows of pairs are centred on the
# band's centre line.
proc place_pairs {banks x_start x_end y_center} {
  set pair_count [expr {[llength $banks] / 2}]
  set per_row $::pairs_per_row
  set rows [expr {int(ceil(double($pair_count) / $per_row))}]
  set pitch [expr {($x_end - $x_start) / $per_row}]
  lassign [master_size [lindex $banks 0]] width height
  set stack [expr {$rows * $height + ($rows - 1) * $::row_gap}]
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    set west [lindex $banks [expr {2 * $pair}]]
    set east [lindex $banks [expr {2 * $pair + 1}]]
    set column [expr {$pair % $per_row}]
    set row [expr {$pair / $per_row}]
    set center [expr {$x_start + ($column + 0.5) * $pitch}]
    set y [expr {$y_center + $stack / 2 - ($row + 1) * $height - $row * $::row_gap}]
    place_macro -macro_name [$west getName] -location [list [expr {$center - $::pair_channel / 2 - $width}] $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$center + $::pair_channel / 2}] $y] -orientation R0
  }
}

place_pairs $bead_banks [expr {$core_x + $band_west_room}] [expr {$core_x + $half_width}] $band_center
place_pairs $force_banks [expr {$core_x + $half_width}] [expr {$core_x + $core_width - $band_east_room}] $band_center

foreach inst [concat $tiles $bead_banks $force_banks] {
  $inst setPlacementStatus FIRM
}

# Keep-outs: rows are cut a halo away from every macro, so that no cell sits against a
# macro edge and its pins stay reachable. The row pieces in the tile channels and side
# margins are too short for a tap and are dropped, so those stay wiring only. The grid
# stage puts empty rows back there, under placement blockages (power_grid.tcl).
tapcell -distance 25 -tapcell_master $env(TOP_TAP_CELL) -endcap_master $env(TOP_TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $row_halo -row_min_width 14.0

source [file dirname [info script]]/pins.tcl

save_stage floorplan
