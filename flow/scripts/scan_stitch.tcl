# Scan stitching procedures shared by the tile and the top. SDFH has only QN, so a chain
# inverts at every flop.

# Clock source of a flop: the input port reached through buffers, inverters and gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    # a buffer, inverter or clock gate: go on from its clock or data input
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Scan flops by the clock port that feeds them; a flop on any other clock is an error
proc scan_flops_by_clock {clocks} {
  set flops [dict create]
  foreach clock $clocks {
    dict set flops $clock {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $clocks} {
      error "scan stitch: [$inst getName] is clocked from '$root', not [join $clocks { or }]"
    }
    dict lappend flops $root $inst
  }
  return $flops
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each synchronizer's second stage right behind its first
proc scan_synchronizers_together {flops} {
  set by_name {}
  foreach flop $flops {
    dict set by_name [$flop getName] $flop
  }
  set seconds {}
  foreach flop $flops {
    if {[regsub {\.stage1\$} [$flop getName] {.stage2$} second] && [dict exists $by_name $second]} {
      dict set seconds [$flop getName] [dict get $by_name $second]
    }
  }
  set moved [lmap second [dict values $seconds] {$second getName}]
  set ordered {}
  foreach flop $flops {
    if {[$flop getName] in $moved} {
      continue
    }
    lappend ordered $flop
    if {[dict exists $seconds [$flop getName]]} {
      lappend ordered [dict get $seconds [$flop getName]]
    }
  }
  return $ordered
}

# Joins the flops in order from the net in_net to the first SI; returns the last
# flop's output net
proc scan_stitch {flops in_net} {
  set previous $in_net
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  return $previous
}

# Nets that held a scan output low before the stitch: each one left without a load or
# port goes, with its tie cell
proc scan_remove_ties {nets} {
  foreach net [lsort -unique $nets] {
    set loads 0
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$tie ne "" && [string match "TIE*" [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
