# Scan stitching of the top's own flops by location, after the first global placement.
# The RTL chains the tiles: scan_in[k] enters tile 0 and scan_out[k] leaves tile 7 for
# each of the eight clk chains. The top's clk flops are cut into eight pieces, one
# behind each chain's exit from tile 7, and its cfg_clk flops form chain 8 from
# scan_in[8] to scan_out[8], so no chain mixes the clocks. The tiles' scan inputs thus
# keep the nets of the RTL, and an equivalence check that compares the tiles at their
# pins sees the same inputs. SDFH has only QN, so a chain inverts at every flop. Each
# synchronizer's first stage is followed by its own second stage.

proc clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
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

# The flops of one clock, in a serpentine over bands of 10.8 um. The direction turns at
# every band that holds flops, not at every band: the tile rows hold none, and counting
# them left two bands in a row running the same way, so that the chain crossed the die
# (450 um) from the band's last flop to the north strip's first.
proc serpentine {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round(10.8 * $dbu)}]
  set rows [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {$y / $band}] [list $x $flop]
  }
  set ordered {}
  set backward 0
  foreach row [lsort -integer [dict keys $rows]] {
    set entries [lsort -integer -index 0 [dict get $rows $row]]
    if {$backward} {
      set entries [lreverse $entries]
    }
    foreach entry $entries {
      lappend ordered [lindex $entry 1]
    }
    set backward [expr {!$backward}]
  }
  return $ordered
}

# each synchronizer's second stage right after its first
proc keep_synchronizers_together {flops} {
  set by_name {}
  foreach flop $flops {
    dict set by_name [$flop getName] $flop
  }
  set seconds {}
  foreach flop $flops {
    set name [$flop getName]
    if {[regsub {\.stage1\$} $name {.stage2$} second] && [dict exists $by_name $second]} {
      dict set seconds $name [dict get $by_name $second]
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

# Joins the flops into a chain from the net in_net to the input pin end_iterm, or, when
# end_iterm is empty, returns the last flop's output net for the caller to take.
proc stitch {flops in_net end_iterm} {
  set previous $in_net
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  if {$end_iterm ne ""} {
    $end_iterm disconnect
    $end_iterm connect $previous
  }
  return $previous
}

set block [ord::get_db_block]

# scan flops of the top by clock
set clk_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk {
      lappend clk_flops $inst
    }
    cfg_clk {
      lappend cfg_flops $inst
    }
    default {
      error "scan stitch: [$inst getName] is clocked from '$root', not clk or cfg_clk"
    }
  }
}

# Eight pieces of about equal length; a piece never ends on a synchronizer's first stage.
set chain_count 8
set clk_order [keep_synchronizers_together [serpentine $clk_flops]]
set per_chain [expr {int(ceil(double([llength $clk_order]) / $chain_count))}]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {$chain == $chain_count - 1 ? [llength $clk_order] - 1 : $start + $per_chain - 1}]
  while {$end < [llength $clk_order] - 1 && [string match "*.stage1\$*" [[lindex $clk_order $end] getName]]} {
    incr end
  }
  set piece [lrange $clk_order $start $end]
  set start [expr {$end + 1}]
  set chain_out [$block findBTerm "scan_out\[$chain\]"]
  set exit_net [$chain_out getNet]
  if {$exit_net eq "NULL"} {
    error "scan stitch: scan_out\[$chain\] is not connected"
  }
  set last_net [stitch $piece $exit_net ""]
  $chain_out disconnect
  $chain_out connect $last_net

  # The tile's exit net still bears the port's name, which a netlist would then give
  # to two drivers.
  $exit_net rename scan_exit_$chain
  puts "scan stitch: chain $chain takes [llength $piece] top flops behind the tiles"
}

# chain 8: the cfg_clk flops, from scan_in[8] to scan_out[8]
set cfg_order [keep_synchronizers_together [serpentine $cfg_flops]]
set cfg_in [[$block findBTerm "scan_in\[8\]"] getNet]
set last_net [stitch $cfg_order $cfg_in ""]

# scan_out[8] takes the last flop, through its port buffer where there is one
set cfg_out [$block findBTerm "scan_out\[8\]"]
set out_net [$cfg_out getNet]
set port_buffer ""
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer ne ""} {
  set buffer_input [$port_buffer findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $last_net
} else {
  set old_net $out_net
  $cfg_out disconnect
  $cfg_out connect $last_net
}

# the tie cell that held scan_out[8] low goes, if nothing else uses it
foreach iterm [$old_net getITerms] {
  set inst [$iterm getInst]
  if {[string match "TIE*" [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
  }
}
if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
  odb::dbNet_destroy $old_net
}
puts "scan stitch: chain 8 takes [llength $cfg_order] cfg_clk flops"
