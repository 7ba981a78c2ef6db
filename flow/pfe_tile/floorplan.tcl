# Floorplan of pfe_tile: outline, rows, pins, M6 corridors for the top and taps

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
source $::env(FLOW_DIR)/pfe_tile/outline.tcl
source $::env(FLOW_DIR)/pfe_tile/pin_access.tcl

read_verilog $::env(FLOW_NETLIST)
link_design pfe_tile
read_constraints

# outline, core over the whole die
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list 0 0 $tile_width $tile_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Ports of one group, ordered by name and then by bit from the lowest
proc ports_of {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    set base $name
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    lappend found [list $base $bit $name]
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] { lindex $entry 2 }
}

# Track centre nearest to a position, on a layer's preferred grid
proc on_track {layer position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr {round($position * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  microns $best
}

# Chain pins: ch_in on the west edge and ch_out on the east edge, bit for bit at the
# same height near the south edge, so that copies rotated by 180 degrees face each
# other across the channel. Every second M4 track.
set chain_layer M4
set chain_pitch 0.096
set chain_start 4.0
set chain_pin_size [list [pin_access_length $chain_layer] [microns [[[ord::get_db_tech] findLayer $chain_layer] getWidth]]]
set chain_inputs [ports_of ch_in_*]
set chain_outputs [ports_of ch_out_*]
if {[llength $chain_inputs] != [llength $chain_outputs]} {
  error "ch_in has [llength $chain_inputs] pins and ch_out [llength $chain_outputs]"
}
set y $chain_start
foreach input $chain_inputs output $chain_outputs {
  if {[string map {ch_in_ ch_out_} $input] ne $output} {
    error "chain pins $input and $output do not pair"
  }
  set track [on_track $chain_layer $y]
  place_pin -pin_name $input -layer $chain_layer -location [list 0 $track] -pin_size $chain_pin_size -force_to_die_boundary
  place_pin -pin_name $output -layer $chain_layer -location [list $tile_width $track] -pin_size $chain_pin_size -force_to_die_boundary
  set y [expr {$y + $chain_pitch}]
}

# South edge, facing the band: clk at the centre, the return port west of it, reset
# and scan east of it. Every fourth M5 track, stepping over the M5 straps.
set south_pitch 0.192
set centre [expr {$tile_width / 2.0}]
set ::south_pin_size [list [microns [[[ord::get_db_tech] findLayer M5] getWidth]] [pin_access_length M5]]

proc place_south {port x} {
  while {![clear_of_m5_straps [on_track M5 $x]]} {
    set x [expr {$x + 0.048}]
  }
  set x [on_track M5 $x]
  place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size $::south_pin_size -force_to_die_boundary
  return $x
}

place_south clk $centre

set return_ports [concat [ports_of rt_valid] [ports_of rt_ready] [ports_of rt_kind] \
  [ports_of rt_index*] [ports_of rt_pairs*] [ports_of rt_force*]]
set x [expr {$centre - 2.0 - 1.1 * $south_pitch * [llength $return_ports]}]
foreach port $return_ports {
  set x [expr {[place_south $port $x] + $south_pitch}]
}
if {$x > $centre - 0.5} {
  error "the return pins reach the clock pin"
}

set control_ports [concat [ports_of rst_n] [ports_of scan_en] [ports_of scan_in*] [ports_of scan_out*]]
set x [expr {$centre + 2.0}]
foreach port $control_ports {
  set x [expr {[place_south $port $x] + $south_pitch}]
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "port [$bterm getName] has no place"
  }
}

# M6 corridors for the top's buses to the far tiles: three bands, each a ninth of the
# tile's height, centred at a sixth, a half and five sixths, a third of the height in all.
# The tile's own signals and straps keep out of them.
set m6 [[ord::get_db_tech] findLayer M6]
set corridor [expr {$tile_height / 9.0}]
foreach centre_share {0.16667 0.5 0.83333} {
  set middle [expr {$centre_share * $tile_height}]
  set low [expr {round(($middle - $corridor / 2.0) * $dbu)}]
  set high [expr {round(($middle + $corridor / 2.0) * $dbu)}]
  set obstruction [odb::dbObstruction_create $block $m6 0 $low [expr {round($tile_width * $dbu)}] $high]
  puts [format "M6 corridor %.3f to %.3f um" [microns $low] [microns $high]]
}

# Taps and end caps. The kit allows 30 um from a tap along each well; taps every 25 um
# in a row, offset in alternate rows, keep every cell within 12.5 um of one.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

puts [format "core %.3f x %.3f um, %d rows" $tile_width $tile_height [llength [$block getRows]]]
save_stage floorplan
