# Scan stitching of pfe_tile by location, after the first global placement. The flops
# are cut by x into eight strips of equal count, one chain each. A chain runs up the
# west half of its strip and back down the east half, so that both of its ends lie near
# the south edge, where the scan pins are. SDFH has only QN, so every flop inverts the
# chain; the chain list gives each chain's length, from which a flush test knows the
# polarity at scan_out.

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
load_stage global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Flops ordered along y in bands of eight rows, alternating in x from band to band.
# upward 0 walks the bands from the north down.
proc serpentine {flops upward} {
  set band [expr {round(8 * 0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    set row [expr {$y / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# scan flops, all on clk
set flops [dict get [scan_flops_by_clock clk] clk]
if {[llength $flops] < $chain_count} {
  error "scan stitch: only [llength $flops] scan flops"
}

# strips of equal count, from the west
set by_x [lmap entry [lsort -integer -index 0 [lmap flop $flops { list [lindex [scan_centre $flop] 0] $flop }]] { lindex $entry 1 }]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 $half-1] 1] [serpentine [lrange $strip $half end] 0]]

  # A chain must not end on a synchronizer's first stage, whose output may be
  # metastable in capture; such a flop changes places with the one before it.
  if {[string match "*.stage1*" [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# buffer at a scan input port, placed at the pin
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set buffered [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + round(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffered
}

# stitch: scan_in -> SI, QN -> next SI, last QN -> the scan_out port's buffer
set list_file [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $list_file "# chain length first_flop last_flop (written by flow/pfe_tile/scan_stitch.tcl)"
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan stitch: no port scan_in or scan_out \[$chain\]"
  }

  set previous [scan_stitch $order [port_buffer $input scan_in_buffer_$chain]]

  # The port's buffer was driven by a tie cell until now
  set output_driver ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_driver [$iterm getInst]
    }
  }
  if {$output_driver eq ""} {
    error "scan stitch: scan_out\[$chain\] has no driver"
  }
  set driver_input [$output_driver findITerm A]
  set old [$driver_input getNet]
  $driver_input disconnect
  $driver_input connect $previous
  if {$old ne "NULL"} {
    lappend ties $old
  }

  puts $list_file [format "%d %d %s %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  lassign [scan_centre [lindex $order 0]] x0 y0
  lassign [scan_centre [lindex $order end]] x1 y1
  puts [format "scan stitch: chain %d, %d flops, from (%.1f, %.1f) to (%.1f, %.1f) um" \
    $chain [llength $order] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
close $list_file

# tie cells that drove only the scan outputs
scan_remove_ties $ties

# every scan flop on exactly one chain
set stitched 0
foreach order $chains {
  incr stitched [llength $order]
}
if {$stitched != $total} {
  error "scan stitch: $stitched of $total flops stitched"
}
puts "scan stitch: $total flops in $chain_count chains"
save_stage stitched
