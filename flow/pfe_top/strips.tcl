# Edge strips: placement regions that hold the registers of the nl_* ports between the
# upper tiles and the north edge, and those of the ie_in_* and ie_out_* ports between the
# lower tiles and the south edge; and the link region at the band's east end. Sourced
# by the global placement, after the scan swap, which replaces the flops.

# Port registers by query: the flop that a port's net reaches through buffers and
# inverters, and the clock gate of that flop. Where an input port also has logic ahead
# of one of these registers (a ready flop that counts the word just taken, an output
# register whose load enable is the ready input), that logic goes with the registers:
# the cells that lie both after an input port and before a port register. The long
# wires into the band then run from flop to flop, and the short paths from the pins
# stay short.
proc is_register {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

proc is_buffer {master} {
  regexp {^(BUF|HB|INV)} [$master getName]
}

# Forward through buffers, and through up to two gates that serve this path alone (such
# as the synchronous reset's AND in front of a flop).
proc register_behind {net depth {gates 0}} {
  set found {}
  if {$depth > 5} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[is_register $master]} {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {D SI}} {
        lappend found $inst
      }
      continue
    }
    set next_gates $gates
    if {![is_buffer $master]} {
      if {$gates >= 2} {
        continue
      }
      set single 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set sinks 0
          foreach sink [[$out getNet] getITerms] {
            if {[$sink isInputSignal]} {
              incr sinks
            }
          }
          if {$sinks != 1 || [llength [[$out getNet] getBTerms]] > 0} {
            set single 0
          }
        }
      }
      if {!$single} {
        continue
      }
      incr next_gates
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[register_behind [$out getNet] [expr {$depth + 1}] $next_gates]
      }
    }
  }
  return $found
}

# Back through buffers and inverters to the register that drives an output port: the
# register first, then the buffers and inverters on the way, which go into the strip
# with it. Left out of the strip, they were kept out of its region and lay at its two
# ends, so that each bit of the engine port's output crossed the strip twice more, from
# its register out to the end and back to its pin (runs 12Q to 12XT).
proc register_before {net depth} {
  if {$depth > 3} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      return [list $inst]
    }
    if {[is_buffer $master]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          set found [register_before [$in getNet] [expr {$depth + 1}]]
          if {[llength $found] > 0} {
            lappend found $inst
          }
          return $found
        }
      }
    }
  }
  return {}
}

# logic cells within eight levels of some nets, forward to inputs or back to outputs
proc logic_cone {nets forward} {
  set seen {}
  set front $nets
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register $master] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] $inst
        foreach other [$inst getITerms] {
          set take [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$take && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
  return $seen
}

proc port_registers {pattern} {
  set registers {}
  set output_path {}
  set input_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend registers {*}[register_behind [$bterm getNet] 0]
      lappend input_nets [$bterm getNet]
    } else {
      set found [register_before [$bterm getNet] 0]
      lappend registers {*}[lrange $found 0 0]
      lappend output_path {*}[lrange $found 1 end]
    }
  }
  set registers [lsort -unique $registers]

  # the clock gates of these registers go with them, with their enables
  set data_nets {}
  set gates {}
  foreach register $registers {
    set data [[$register findITerm D] getNet]
    if {$data ne "NULL"} {
      lappend data_nets $data
    }
    foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match "ICG*" [[$driver getMaster] getName]]} {
        lappend gates $driver
        lappend data_nets [[$driver findITerm ENA] getNet]
      }
    }
  }
  set registers [lsort -unique [concat $registers $gates]]
  set after_inputs [logic_cone $input_nets 1]
  set before_registers [logic_cone $data_nets 0]
  set port_logic {}
  dict for {name inst} $after_inputs {
    if {[dict exists $before_registers $name]} {
      lappend port_logic $inst
    }
  }
  lsort -unique [concat $registers $port_logic $output_path]
}

# one region of the given box, holding the given cells
proc strip_region {name x1 y1 x2 y2 insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "strips: region $name holds [llength $insts] cells"
}

# Strip edges: in y from the placed tiles and the core, in x a few um beyond the span of
# the group's pins, so that each register stays next to its pin.
set core [$block getCoreArea]
set tile_top 0
set tile_bottom [$core yMax]
foreach tile [instances_of pfe_tile] {
  set box [$tile getBBox]
  set tile_top [expr {max($tile_top, [$box yMax])}]
  set tile_bottom [expr {min($tile_bottom, [$box yMin])}]
}
set strip_gap [expr {round(1.08 * $dbu)}]
set strip_margin [expr {round(12.0 * $dbu)}]

proc pin_span_x {pattern} {
  set low ""
  set high ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
  }
  list $low $high
}

proc strip_for {name pattern y_low y_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [pin_span_x $pattern] low high
  set x_low [expr {max([$core xMin], $low - $::strip_margin)}]
  set x_high [expr {min([$core xMax], $high + $::strip_margin)}]
  strip_region $name [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] \
    [expr {double($x_high) / $dbu}] [expr {double($y_high) / $dbu}] [port_registers $pattern]
}

strip_for link_strip nl_* [expr {$tile_top + $strip_gap}] [$core yMax]
strip_for home_strip ie_in_* [$core yMin] [expr {$tile_bottom - $strip_gap}]
strip_for force_strip ie_out_* [$core yMin] [expr {$tile_bottom - $strip_gap}]

# The force side of the link (the class 1 receive buffer and the transmitter) sits at
# the band's east end, as the plan draws it: halfway between the link registers on the
# north edge and the integration engine's on the south edge, so that each leg of a
# remote force is about the same, and beside the force store. The class 0 buffer, whose
# halo records go to the bead store in the west, is left to the placer. The last 12 um
# of the band stay free for the buffers of the chain hop from tile 3 to tile 4.
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach tile [instances_of pfe_tile] {
  set box [$tile getBBox]
  if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set link_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_link_rx\.u_force_buffer|u_link_tx)\.} [$inst getName]] && [$inst getGroup] eq "NULL"} {
    lappend link_cells $inst
  }
}
set link_width 36.0
set hop_lane 12.0
set link_east [expr {double([$core xMax]) / $dbu - $hop_lane}]
strip_region link_logic [expr {$link_east - $link_width}] [expr {double($band_bottom + $strip_gap) / $dbu}] \
  $link_east [expr {double($band_top - $strip_gap) / $dbu}] $link_cells
