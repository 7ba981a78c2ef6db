# Holds the tile's layout to its floorplan and scan targets: pin sides and heights, the
# clock pin at the south edge's centre, the M6 corridors (a third of the height, free of
# the tile's straps) and every flop and clock gate on scan_en.

proc pin_box {bterm} {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    error "port [$bterm getName] has no pin"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc report_floorplan_check {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set faults {}

  # pin sides
  set chain_height {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_box $bterm] layer x0 y0 x1 y1
    if {[string match "ch_in_*" $name]} {
      if {$x0 != 0 || $layer ne "M4" || $y1 > $height / 4} {
        lappend faults "$name is not on M4 at the west edge near the south"
      }
      dict set chain_height [string range $name 6 end] in $y0
    } elseif {[string match "ch_out_*" $name]} {
      if {$x1 != $width || $layer ne "M4" || $y1 > $height / 4} {
        lappend faults "$name is not on M4 at the east edge near the south"
      }
      dict set chain_height [string range $name 7 end] out $y0
    } elseif {$y0 != 0 || $layer ne "M5"} {
      lappend faults "$name is not on M5 at the south edge"
    }
    if {$name eq "clk" && abs(($x0 + $x1) / 2.0 - $width / 2.0) > $dbu} {
      lappend faults "clk lies [format %.2f [expr {(($x0 + $x1) / 2.0 - $width / 2.0) / $dbu}]] um from the south edge's centre"
    }
  }
  dict for {bit sides} $chain_height {
    if {![dict exists $sides in] || ![dict exists $sides out] || [dict get $sides in] != [dict get $sides out]} {
      lappend faults "chain bit $bit has no pin pair at one height"
    }
  }

  # corridors
  set corridors {}
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    if {[$box xMin] > 0 || [$box xMax] < $width} {
      lappend faults "an M6 corridor does not span the tile"
    }
    lappend corridors [list [$box yMin] [$box yMax]]
    incr blocked [expr {[$box yMax] - [$box yMin]}]
  }
  set share [expr {double($blocked) / $height}]
  if {$share < 0.32 || $share > 0.36} {
    lappend faults "M6 corridors take [format %.1f [expr {100 * $share}]]% of the height, not a third"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        foreach corridor $corridors {
          lassign $corridor low high
          if {[$box yMax] > $low && [$box yMin] < $high} {
            lappend faults "[$net getName] has an M6 strap in the corridor at [expr {$low / double($dbu)}] um"
          }
        }
      }
    }
  }

  # scan enable on every scan flop and clock gate
  set scan_enable [$block findNet scan_en]
  set off 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "SDF*" $master] && ![string match "ICG*" $master]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    # the scan enable may reach a pin through its tree of buffers and inverter pairs
    set inverted 0
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      set kind [[$source getMaster] getName]
      if {[regexp {^(INV|CKINV)} $kind]} {
        set inverted [expr {!$inverted}]
      } elseif {![regexp {^(BUF|HB|CKBUF)} $kind]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
    if {$net ne $scan_enable || $inverted} {
      incr off
    }
  }
  if {$off} {
    lappend faults "$off scan flops or clock gates have SE off scan_en"
  }

  set line [format "floorplan: %.3f x %.3f um, %d M6 corridors over %.1f%% of the height, %d chain pin pairs" \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength $corridors] [expr {100 * $share}] [dict size $chain_height]]
  puts $line
  if {[llength $faults]} {
    error "floorplan check: [join [lrange $faults 0 9] {; }]"
  }
  return $line
}
