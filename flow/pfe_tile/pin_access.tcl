# Pin access regions of pfe_tile, sized from the technology by query

# The top reaches each signal pin along its track from outside the edge and may end on
# it with a via. So in front of each pin, inside the tile, a region stays free of the
# tile's other wires on the pin's layer and of all vias on the cut layers next to it:
# as deep as a via landing and the spacing of a wide shape beyond the pin's inner end,
# and as wide as that spacing beside the pin. The pin's own wire leaves it straight
# along its track, and the abstract leaves the region open.

# Sizes in database units on a routing layer, read from the technology
proc pin_access_rules {layer_name} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set dbu [$tech getDbUnitsPerMicron]
  set width [$layer getWidth]
  set pitch [$layer getPitch]

  # spacing to a wide shape: the largest entry of the width spacing table
  set spacing [$layer getSpacing]
  foreach entry [$layer getV55SpacingTable] {
    set spacing [expr {max($spacing, $entry)}]
  }

  # end-of-line keep-out: EOLKEEPOUT eolWidth EXTENSION backward side forward
  set forward 0
  set side 0
  set rule [odb::dbStringProperty_find $layer LEF58_EOLKEEPOUT]
  if {$rule ne "NULL"} {
    if {![regexp {EXTENSION\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} [$rule getValue] -> backward side_um forward_um]} {
      error "pin access: cannot read the end-of-line keep-out of $layer_name"
    }
    set forward [expr {round($forward_um * $dbu)}]
    set side [expr {round($side_um * $dbu)}]
  }

  # via landing: the longest metal that a via of the technology puts on this layer,
  # along the layer's routing direction, which is the pin's
  set along_x [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set landing 0
  foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
        if {$along_x} {
          set size [expr {[$box xMax] - [$box xMin]}]
        } else {
          set size [expr {[$box yMax] - [$box yMin]}]
        }
        set landing [expr {max($landing, $size)}]
      }
    }
  }
  if {$landing == 0} {
    error "pin access: no via lands on $layer_name"
  }

  # pin length: the layer's minimum area (in squared database units) at its width,
  # rounded up to the pitch
  set area [$layer getArea]
  set length [expr {int(ceil(double($area) / $width / $pitch)) * $pitch}]

  # depth beyond the pin's inner end, rounded up to the pitch, and clearance beside it
  set clear_ahead [expr {max($spacing, $forward)}]
  set depth [expr {int(ceil(double($landing + $clear_ahead) / $pitch)) * $pitch}]
  set beside [expr {max($spacing, $side)}]

  dict create width $width pitch $pitch spacing $spacing landing $landing \
    length $length depth $depth beside $beside
}

# Pin length in microns on a layer, for the pin placement
proc pin_access_length {layer_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([dict get [pin_access_rules $layer_name] length]) / $dbu}
}

# One region per signal pin: name, layer, the edge it lies on, the region's box and the
# pin's box, in database units
proc pin_access_regions {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set regions {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set rules [pin_access_rules $layer]
        set depth [dict get $rules depth]
        set beside [dict get $rules beside]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$x1 == [$die xMin]} {
          set edge west
          set region [list $x1 [expr {$y1 - $beside}] [expr {$x2 + $depth}] [expr {$y2 + $beside}]]
        } elseif {$x2 == [$die xMax]} {
          set edge east
          set region [list [expr {$x1 - $depth}] [expr {$y1 - $beside}] $x2 [expr {$y2 + $beside}]]
        } elseif {$y1 == [$die yMin]} {
          set edge south
          set region [list [expr {$x1 - $beside}] $y1 [expr {$x2 + $beside}] [expr {$y2 + $depth}]]
        } elseif {$y2 == [$die yMax]} {
          set edge north
          set region [list [expr {$x1 - $beside}] [expr {$y1 - $depth}] [expr {$x2 + $beside}] $y2]
        } else {
          error "pin access: [$bterm getName] does not lie on an edge"
        }
        lappend regions [list [$bterm getName] $layer $edge $region [list $x1 $y1 $x2 $y2]]
      }
    }
  }
  return $regions
}

# Spacing that the wire of a pin's net keeps on a layer: its non-default rule's, if any
proc net_spacing {net layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set spacing [$layer getSpacing]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
    }
  }
  return $spacing
}

# Boxes of the supply wires, by layer
proc supply_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict lappend wires [[$wire getTechLayer] getName] \
            [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  return $wires
}

proc overlaps_any {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
      return 1
    }
  }
  return 0
}

# Blockages of the regions for the tile's router: on the cut layers below and above the
# pin's layer over the whole region, and on the pin's layer as a wire-wide strip on each
# track of the region but the pins' own. A strip keeps the spacing that the pin's net
# needs, so a clock pin with a non-default rule gets none on its neighbouring tracks;
# its rule keeps other wires off them.
proc block_pin_access {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set regions [pin_access_regions]

  # tracks that pins use, by layer
  set pin_tracks [dict create]
  foreach region $regions {
    lassign $region name layer edge box pin
    lassign $pin x1 y1 x2 y2
    if {$edge in {west east}} {
      dict lappend pin_tracks $layer [expr {($y1 + $y2) / 2}]
    } else {
      dict lappend pin_tracks $layer [expr {($x1 + $x2) / 2}]
    }
  }

  set supply [supply_wires]
  set cuts 0
  set strips [dict create]
  foreach region $regions {
    lassign $region name layer edge box pin
    lassign $box x1 y1 x2 y2
    set metal [$tech findLayer $layer]
    foreach cut [list [$metal getLowerLayer] [$metal getUpperLayer]] {
      odb::dbObstruction_create $block $cut $x1 $y1 $x2 $y2
      incr cuts
    }

    set rules [pin_access_rules $layer]
    set half [expr {[dict get $rules width] / 2}]
    set spacing [net_spacing [[$block findBTerm $name] getNet] $layer]
    set grid [$block findTrackGrid $metal]
    lassign $pin px1 py1 px2 py2
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
      set low $y1
      set high $y2
      set own_low $py1
      set own_high $py2
    } else {
      set tracks [$grid getGridX]
      set low $x1
      set high $x2
      set own_low $px1
      set own_high $px2
    }
    foreach track $tracks {
      if {$track - $half < $low || $track + $half > $high} {
        continue
      }
      if {$track in [dict get $pin_tracks $layer]} {
        continue
      }
      if {$track - $half < $own_high + $spacing && $track + $half > $own_low - $spacing} {
        continue
      }
      if {$edge in {west east}} {
        set strip [list $x1 [expr {$track - $half}] $x2 [expr {$track + $half}]]
      } else {
        set strip [list [expr {$track - $half}] $y1 [expr {$track + $half}] $y2]
      }
      if {![dict exists $supply $layer] || ![overlaps_any [dict get $supply $layer] {*}$strip]} {
        dict set strips [list $layer {*}$strip] 1
      }
    }
  }
  foreach key [dict keys $strips] {
    lassign $key layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  puts "pin access: [llength $regions] regions, $cuts cut blockages, [dict size $strips] track strips"
}

# The regions in microns, one line a pin, for the abstract's generator
proc write_pin_access_regions {path} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $path w]
  puts $file "# pin layer edge region(x1 y1 x2 y2) pin(x1 y1 x2 y2) in um (written by flow/pfe_tile/pin_access.tcl)"
  foreach region [pin_access_regions] {
    lassign $region name layer edge box pin
    puts $file [join [concat [list $name $layer $edge] \
      [lmap value [concat $box $pin] { format %.3f [expr {double($value) / $dbu}] }]] " "]
  }
  close $file
}
