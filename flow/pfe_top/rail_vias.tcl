# Vias of the power grid where an M5 strap of the core grid ends on a followpin rail of its
# own net without one. The core grid keeps 1.08 um off the SRAMs' top and bottom edges;
# its straps there end on the last rail before the macro, 0.023 um past the rail's centre,
# and the grid builder leaves the via out, so that rail meets the grid only at the straps
# that run past the macro, up to 48.6 um apart. Release 1.1's first build (run 11H) had its
# worst drop there: VSS, 13.3 mV at clkbuf_leaf_10_clk under u_force_store's bank 1,
# against about 2 mV on the rails below it. The missing stacks are added as the grid
# builds them elsewhere (VIA23, VIA34, VIA45 of the same net), and the signal nets whose
# wires come within reach of a new via are returned, to be routed again.

# the via stack that the grid builds from an M2 rail up to an M5 strap, by net
proc rail_via_stack {net} {
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      set tech 0
      if {$via eq "NULL"} {
        set via [$box getTechVia]
        set tech 1
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom in {M2 M3 M4} && ![dict exists $stacks $bottom]} {
        dict set stacks $bottom [list $via $tech]
      }
    }
  }
  foreach layer {M2 M3 M4} {
    if {![dict exists $stacks $layer]} {
      error "rail vias: no via from $layer in the grid of [$net getName]"
    }
  }
  return $stacks
}

# crossings of an M5 strap's end with an M2 rail of the same net that have no via
proc rail_via_gaps {net reach} {
  set rails [dict create]
  set vias [dict create]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict set vias "$x $y" 1
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getDX] > [$box getDY]} {
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      } elseif {$layer eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] $swire]
      }
    }
  }
  set gaps {}
  foreach strap $straps {
    lassign $strap x y_min y_max swire
    dict for {y spans} $rails {
      if {$y < $y_min || $y > $y_max} {
        continue
      }
      if {$y_max - $y > $reach && $y - $y_min > $reach} {
        continue
      }
      if {[dict exists $vias "$x $y"]} {
        continue
      }
      foreach span $spans {
        if {[lindex $span 0] <= $x && $x <= [lindex $span 1]} {
          lappend gaps [list $x $y $swire]
          break
        }
      }
    }
  }
  return $gaps
}

# the shapes, by layer, that a via puts down at (x, y), each widened by reach
proc via_windows {via x y reach} {
  set windows {}
  foreach box [$via getBoxes] {
    lappend windows [list [[$box getTechLayer] getName] \
      [expr {$x + [$box xMin] - $reach}] [expr {$y + [$box yMin] - $reach}] \
      [expr {$x + [$box xMax] + $reach}] [expr {$y + [$box yMax] + $reach}]]
  }
  return $windows
}

proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# signal nets with a wire or via shape on a layer of a window, within the window
proc nets_in_windows {block windows} {
  set bound {}
  foreach window $windows {
    set box [lrange $window 1 4]
    if {$bound eq ""} {
      set bound $box
    } else {
      lassign $bound x0 y0 x1 y1
      lassign $box a0 b0 a1 b1
      set bound [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
  set found [dict create]
  if {$bound eq ""} {
    return {}
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set rect [$wire getBBox]
    if {![boxes_meet [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $bound]} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        foreach via_box [$via getBoxes] {
          lappend layers [[$via_box getTechLayer] getName]
        }
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach window $windows {
        if {[lindex $window 0] in $layers && [boxes_meet $box [lrange $window 1 4]]} {
          dict set found [$net getName] 1
          break
        }
      }
      if {[dict exists $found [$net getName]]} {
        break
      }
    }
  }
  return [dict keys $found]
}

# Adds the missing stacks on both supply nets; returns the signal nets to route again.
proc add_rail_vias {block} {
  set dbu [$block getDefUnits]
  # a strap that ends within 0.1 um of a rail's centre; signal shapes within 0.1 um of a new via
  set reach [expr {round(0.1 * $dbu)}]
  set added 0
  set windows {}
  set plan {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set stacks [rail_via_stack $net]
    foreach gap [rail_via_gaps $net $reach] {
      lassign $gap x y swire
      foreach layer {M2 M3 M4} {
        lassign [dict get $stacks $layer] via tech
        lappend plan [list $swire $via $tech $x $y]
        lappend windows {*}[via_windows $via $x $y $reach]
      }
      incr added
      puts [format "rail vias: %s stack at (%.3f, %.3f)" $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set nets [nets_in_windows $block $windows]
  foreach entry $plan {
    lassign $entry swire via tech x y
    odb::dbSBox_create $swire $via $x $y STRIPE
  }
  # Where two vias of a stack land on one layer with pads of other shapes (M3: 90 x 28 and
  # 80 x 34 nm), the grid builder covers both with one rectangle, since the layer takes
  # rectangles only; each new stack gets the same.
  set stack_pads [dict create]
  foreach entry $plan {
    lassign $entry swire via tech x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      dict lappend stack_pads [list $swire $x $y [$layer getName]] \
        [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  set tech [[$block getDb] getTech]
  set fills 0
  dict for {key pads} $stack_pads {
    if {[llength $pads] < 2} {
      continue
    }
    lassign $key swire x y layer_name
    lassign [lindex $pads 0] x0 y0 x1 y1
    set largest 0
    foreach pad $pads {
      lassign $pad a0 b0 a1 b1
      set x0 [expr {min($x0, $a0)}]
      set y0 [expr {min($y0, $b0)}]
      set x1 [expr {max($x1, $a1)}]
      set y1 [expr {max($y1, $b1)}]
      set largest [expr {max($largest, ($a1 - $a0) * ($b1 - $b0))}]
    }
    if {($x1 - $x0) * ($y1 - $y0) > $largest} {
      odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 DRCFILL
      incr fills
    }
  }
  puts "rail vias: $added stacks added, $fills pad covers, [llength $nets] signal nets within reach to route again"
  return $nets
}
