# Placed database of the small top netlist for one case: eight 20 x 10 um tiles in two
# rows of four with 10 um channels, the lower row turned by 180 degrees, the top's cells
# and two facing pairs of stand-in SRAMs in the band between the rows, the rows cut a
# halo away from the macros, then the case's change.
# Environment: CHECKS_LEFS, CHECKS_LIBS, CHECKS_CASES, CHECKS_CASE, CHECKS_DB (output), and
# CHECKS_TOP_NETLIST, CHECKS_TOP_LIBS and CHECKS_TOP_LEF for a netlist with an SRAM and a tile view

foreach lef $env(CHECKS_LEFS) {
  read_lef $lef
}
read_lef $env(CHECKS_CASES)/pfe_tile_block.lef
set netlist pfe_top.v
set libs $env(CHECKS_LIBS)
if {[info exists env(CHECKS_TOP_NETLIST)]} {
  set netlist $env(CHECKS_TOP_NETLIST)
  lappend libs {*}$env(CHECKS_TOP_LIBS)
  read_lef $env(CHECKS_TOP_LEF)
} else {
  read_lef $env(CHECKS_CASES)/pfe_sram_block.lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $env(CHECKS_CASES)/$netlist
link_design pfe_top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# die: the rows of tiles, a band of sixteen cell rows and 6 um to spare at the east
set case $env(CHECKS_CASE)
set width [expr {$case eq "utilization_low" ? 200.0 : 116.0}]
set band [expr {16 * 0.270}]
set height [expr {20 + $band}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t

# tiles: u_tile_0 to 3 in the upper row from the west, upright, and u_tile_4 to 7 in the
# lower row from the east, turned by 180 degrees, as in the top's floorplan
for {set index 0} {$index < 8} {incr index} {
  set tile [$block findInst u_tile_$index]
  if {$index < 4} {
    set x [expr {$index * 30.0}]
    set y [expr {10 + $band}]
    $tile setOrient R0
  } else {
    set x [expr {(7 - $index) * 30.0}]
    set y 0
    $tile setOrient R180
  }
  $tile setLocation [dbu $x] [dbu $y]
  $tile setPlacementStatus PLACED
}

# the top's cells along the band's west end, clear of the halos; the SRAM of the
# clock cases' netlist at the die's origin
set x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] ne "pfe_tile"} {
      $inst setLocation 0 0
      $inst setPlacementStatus PLACED
    }
    continue
  }
  $inst setLocation $x [dbu 11.34]
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}

# stand-in SRAMs for the report cases: a pair of each store with a 4 um channel, centred
# on the band's centre line, the west SRAM of each pair mirrored
if {![info exists env(CHECKS_TOP_NETLIST)]} {
  set band_center [expr {10 + $band / 2}]
  foreach {name master_name x orientation} {
    u_bead_bank_0 fakeram_256x128 18 MY
    u_bead_bank_1 fakeram_256x128 42 R0
    u_force_bank_0 fakeram_256x64 68 MY
    u_force_bank_1 fakeram_256x64 92 R0
  } {
    set master [$db findMaster $master_name]
    set sram [odb::dbInst_create $block $master $name]
    $sram setOrient $orientation
    $sram setLocation [dbu $x] [dbu [expr {$band_center - double([$master getHeight]) / $dbu / 2}]]
    $sram setPlacementStatus PLACED
  }
}

# Rows cut as the top's floorplan cuts them, 2.0 um beside and 1.08 um above and below
# each macro. At one height that the cut left without a row, an empty row across the core
# under a hard blockage, as the grid stage adds them.
cut_rows -halo_width_x 2.0 -halo_width_y 1.08 -row_min_width 14.0
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_count [expr {[$core dx] / [$site getWidth]}]
odb::dbRow_create $block CHANNEL_ROW_0 $site [$core xMin] [dbu 10.80] R0 HORIZONTAL $site_count [$site getWidth]
set channel_blockage [odb::dbBlockage_create $block [$core xMin] [dbu 10.80] \
  [expr {[$core xMin] + $site_count * [$site getWidth]}] [dbu 11.07]]

switch $case {
  channel_wide {
    set tile [$block findInst u_tile_3]
    $tile setLocation [dbu 93.0] [dbu [expr {10 + $band}]]
  }
  tile_missing {
    odb::dbInst_destroy [$block findInst u_tile_3]
  }
  region_good -
  region_outside {
    # a strip over the band's west end, or in the lower row for the bad case, holding the
    # head flop and its buffer
    set y [expr {$case eq "region_good" ? 10.0 : 0.0}]
    set region [odb::dbRegion_create $block port_strip]
    odb::dbBox_create $region 0 [dbu $y] [dbu 20.0] [dbu [expr {$y + $band}]]
    set group [odb::dbGroup_create $region port_strip]
    foreach name {u_feeder.head_q head_buffer} {
      $group addInst [$block findInst $name]
    }
  }
  slvt_over {
    foreach name {head_buffer tail_inverter tail_buffer} {
      set inst [$block findInst $name]
      regsub {_L$} [[$inst getMaster] getName] _SL flavour
      $inst swapMaster [$db findMaster $flavour]
    }
  }
  tile_lower_r0 -
  tile_upper_r180 {
    set tile [$block findInst [expr {$case eq "tile_lower_r0" ? "u_tile_5" : "u_tile_2"}]]
    set location [$tile getLocation]
    $tile setOrient [expr {$case eq "tile_lower_r0" ? "R0" : "R180"}]
    $tile setLocation {*}$location
  }
  sram_west_r0 {
    set sram [$block findInst u_force_bank_0]
    set location [$sram getLocation]
    $sram setOrient R0
    $sram setLocation {*}$location
  }
  orientation_swapped {
    # u_tile_1 and u_tile_6 trade rows, and the force banks sides, each turned as its new
    # place asks
    foreach {name y orientation} [list u_tile_1 0 R180 u_tile_6 [expr {10 + $band}] R0] {
      set tile [$block findInst $name]
      $tile setOrient $orientation
      $tile setLocation [dbu 30.0] [dbu $y]
    }
    foreach {name x orientation} {u_force_bank_1 68 MY u_force_bank_0 92 R0} {
      set sram [$block findInst $name]
      set y [lindex [$sram getLocation] 1]
      $sram setOrient $orientation
      $sram setLocation [dbu $x] $y
    }
  }
  halo_row {
    # the row of the top's cells runs on to 1 um short of u_bead_bank_0, into its halo
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == [dbu 11.34] && [[$row getBBox] xMin] == [$core xMin]} {
        set name [$row getName]
        set orientation [$row getOrient]
        odb::dbRow_destroy $row
        set count [expr {[dbu 17.0] / [$site getWidth]}]
        odb::dbRow_create $block $name $site [$core xMin] [dbu 11.34] $orientation HORIZONTAL $count [$site getWidth]
      }
    }
  }
  halo_row_open {
    odb::dbBlockage_destroy $channel_blockage
  }
  halo_cell {
    # a buffer in the channel of the bead store's pair
    [$block findInst tail_buffer] setLocation [dbu 39.5] [dbu 11.34]
  }
}

file mkdir [file dirname $env(CHECKS_DB)]
write_db $env(CHECKS_DB)
write_def [file rootname $env(CHECKS_DB)].def
puts [format "top fixture %s: %d instances, %.3f x %.3f um" $case [llength [$block getInsts]] $width $height]
