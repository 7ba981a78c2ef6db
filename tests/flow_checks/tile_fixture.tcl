# Placed database of the small tile netlist, laid out as the tile's floorplan asks: chain
# pins on M4 at the side edges near the south, the other pins on M5 at the south edge with
# clk at its centre, and two M6 corridors over a third of the height.
# Environment: CHECKS_LEFS, CHECKS_LIBS, CHECKS_CASES, CHECKS_OUT

foreach lef $env(CHECKS_LEFS) {
  read_lef $lef
}
foreach lib $env(CHECKS_LIBS) {
  read_liberty $lib
}
read_verilog $env(CHECKS_CASES)/pfe_tile.v
link_design pfe_tile

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# core at 66% of the cell area, 4 rows high, die and core alike
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set height [expr {4 * 0.270}]
set width [expr {ceil($cell_area / 0.66 / $height / 0.054) * 0.054}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t

# cells in rows from the south-west corner
set x 0
set y 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$x + [$master getWidth] > round($width * $dbu)} {
    set x 0
    incr y [$master getHeight]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [$master getWidth]
}

proc pin {name layer x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus PLACED
}

# chain pins at one height on both side edges, the rest on the south edge
pin ch_in_valid M4 0 0.1 0.1 0.124
pin ch_out_valid M4 [expr {$width - 0.1}] 0.1 $width 0.124
set middle [expr {$width / 2}]
pin clk M5 [expr {$middle - 0.012}] 0 [expr {$middle + 0.012}] 0.1
set place 0.1
foreach name {scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1] rt_valid} {
  pin $name M5 $place 0 [expr {$place + 0.024}] 0.1
  set place [expr {$place + 0.144}]
}

# M6 corridors: two bands of a sixth of the height each
set m6 [$tech findLayer M6]
foreach centre {0.25 0.75} {
  set low [expr {round(($centre - 1.0 / 12) * $height * $dbu)}]
  set high [expr {round(($centre + 1.0 / 12) * $height * $dbu)}]
  odb::dbObstruction_create $block $m6 0 $low [expr {round($width * $dbu)}] $high
}

write_db $env(CHECKS_OUT)/pfe_tile.odb
write_def $env(CHECKS_OUT)/pfe_tile.def
puts [format "tile fixture: %d cells, %.3f x %.3f um" [llength [$block getInsts]] $width $height]
