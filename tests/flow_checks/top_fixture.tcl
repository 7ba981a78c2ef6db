# Placed database of the small top netlist for one case: eight 20 x 10 um tiles in two
# rows of four with 10 um channels, the top's cells in the band between the rows, then
# the case's change.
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

# die: the rows of tiles, a band of eight cell rows and 6 um to spare at the east
set case $env(CHECKS_CASE)
set width [expr {$case eq "utilization_low" ? 200.0 : 116.0}]
set band [expr {8 * 0.270}]
set height [expr {20 + $band}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t

# tiles: u_tile_0 to 3 in the upper row from the west, u_tile_4 to 7 in the lower row
# from the east, as in the top's floorplan
for {set index 0} {$index < 8} {incr index} {
  set tile [$block findInst u_tile_$index]
  if {$index < 4} {
    set x [expr {$index * 30.0}]
    set y [expr {10 + $band}]
  } else {
    set x [expr {(7 - $index) * 30.0}]
    set y 0
  }
  $tile setLocation [dbu $x] [dbu $y]
  $tile setPlacementStatus PLACED
}

# the top's cells along the band, the SRAM at the die's origin
set x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] ne "pfe_tile"} {
      $inst setLocation 0 0
      $inst setPlacementStatus PLACED
    }
    continue
  }
  $inst setLocation $x [dbu 10.26]
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}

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
}

file mkdir [file dirname $env(CHECKS_DB)]
write_db $env(CHECKS_DB)
write_def [file rootname $env(CHECKS_DB)].def
puts [format "top fixture %s: %d instances, %.3f x %.3f um" $case [llength [$block getInsts]] $width $height]
