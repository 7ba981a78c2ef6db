# Scan stitching of the top's own flops by location, after the first global placement.
# The RTL chains the tiles: scan_in[k] enters tile 0 and scan_out[k] leaves tile 7 for
# each of the eight clk chains. The top's clk flops are cut into eight pieces, one
# behind each chain's exit from tile 7, and its cfg_clk flops form chain 8 from
# scan_in[8] to scan_out[8], so no chain mixes the clocks. The tiles' scan inputs thus
# keep the nets of the RTL, and an equivalence check that compares the tiles at their
# pins sees the same inputs. Each synchronizer's first stage is followed by its own
# second stage.

source [file dirname [info script]]/../scripts/scan_stitch.tcl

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

set block [ord::get_db_block]
set flops [scan_flops_by_clock {clk cfg_clk}]

# Eight pieces of about equal length; a piece never ends on a synchronizer's first stage.
set chain_count 8
set clk_order [scan_synchronizers_together [serpentine [dict get $flops clk]]]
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
  set last_net [scan_stitch $piece $exit_net]
  $chain_out disconnect
  $chain_out connect $last_net

  # The tile's exit net still bears the port's name, which a netlist would then give
  # to two drivers.
  $exit_net rename scan_exit_$chain
  puts "scan stitch: chain $chain takes [llength $piece] top flops behind the tiles"
}

# chain 8: the cfg_clk flops, from scan_in[8] to scan_out[8]
set cfg_order [scan_synchronizers_together [serpentine [dict get $flops cfg_clk]]]
set cfg_in [[$block findBTerm "scan_in\[8\]"] getNet]
set last_net [scan_stitch $cfg_order $cfg_in]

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
scan_remove_ties [list $old_net]
puts "scan stitch: chain 8 takes [llength $cfg_order] cfg_clk flops"
