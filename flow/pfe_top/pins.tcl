# Pins of the top, sourced by the floorplan: each group of pins on its stretch of an
# edge. After the first global placement the pins take their released places
# (released_pins.tcl, from release 1.0, whose global placement ran this file again to put
# each pin beside the register that it serves).

# The neighbor links use the north edge east of the middle, toward the link logic at
# the band's east end, the integration engine the south edge (home records in the west
# toward the bead store, forces in the east toward the force store), and the register
# port, clocks, resets and scan the west edge beside the band, with clk at the band's
# centre line.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Each group of pins lies on a stretch about 0.4 um a pin wide (8 M5 tracks), centred
# over the logic it serves, so that its registers in the strip stay close together.
proc pin_span {edge patterns center} {
  set names [port_names $patterns]
  set half [expr {0.2 * [llength $names] + 2.0}]
  set_io_pin_constraint -pin_names $names \
    -region $edge:[format %.3f [expr {$center - $half}]]-[format %.3f [expr {$center + $half}]]
}

# the core and the band between the tile rows, from the placed tiles
set pin_core [$block getCoreArea]
set pin_core_x [expr {double([$pin_core xMin]) / $dbu}]
set pin_core_width [expr {double([$pin_core dx]) / $dbu}]
set pin_band_bottom [$pin_core yMin]
set pin_band_top [$pin_core yMax]
foreach tile [instances_of pfe_tile] {
  set box [$tile getBBox]
  if {[$box yMax] < ([$pin_core yMin] + [$pin_core yMax]) / 2} {
    set pin_band_bottom [expr {max($pin_band_bottom, [$box yMax])}]
  } else {
    set pin_band_top [expr {min($pin_band_top, [$box yMin])}]
  }
}
set pin_band_bottom [expr {double($pin_band_bottom) / $dbu}]
set pin_band_top [expr {double($pin_band_top) / $dbu}]
set pin_band_center [expr {($pin_band_bottom + $pin_band_top) / 2}]

pin_span top {nl_*} [expr {$pin_core_x + 0.62 * $pin_core_width}]
pin_span bottom {ie_in_*} [expr {$pin_core_x + 0.25 * $pin_core_width}]
pin_span bottom {ie_out_*} [expr {$pin_core_x + 0.75 * $pin_core_width}]
set_io_pin_constraint -pin_names [port_names {clk}] \
  -region left:[format %.3f [expr {$pin_band_center - 2}]]-[format %.3f [expr {$pin_band_center + 2}]]
set_io_pin_constraint -pin_names [port_names {cfg_* rst_n scan_*}] \
  -region left:[format %.3f $pin_band_bottom]-[format %.3f $pin_band_top]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

