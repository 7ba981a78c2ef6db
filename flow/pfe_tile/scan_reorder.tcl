# Reorder of each scan chain by leaf clock net, once the clock tree is built, by the
# procedures that the top uses too (flow/scripts/scan_reorder.tcl). Gathering a leaf's
# flops from the whole chain cut the hold buffers of this tile from 6,181 to 2,221 for
# 13% more wire and 6% more power; a window of 64 flops cuts them to 3,595 for 4% more
# wire. Chains keep their flops, their lengths and their ports.

source $::env(FLOW_DIR)/scripts/scan_reorder.tcl

# Whether a net reaches a port other than a scan output, directly or through up to depth
# buffers and inverters
proc reaches_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc reorder_scan_chains {count} {
  set list_file [open $::env(FLOW_OUT)/scan_chains.txt w]
  puts $list_file "# chain length first_flop last_flop (written by flow/pfe_tile/scan_reorder.tcl)"
  set leaf_links_before 0
  set leaf_links_after 0

  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [scan_chain_trace $chain] flops head tail kind source
    if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
      error "scan reorder: chain $chain does not start at scan_in\[$chain\]"
    }
    set order [scan_leaf_order $flops $::env(FLOW_SCAN_WINDOW)]

    # No chain ends on a synchronizer's first stage, nor on a flop whose output reaches a
    # port: the scan output would then follow a functional output of the same flop, and
    # the top's netlist joined the two inputs of the next tile (ch_in_bead[26] and
    # scan_in[7], release 1.2's run 12I). Nor on a spare flop, which an ECO may give a
    # function. The last flop that may end the chain moves to the end.
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set flop [lindex $order $last]
      if {![string match "*.stage1*" [$flop getName]] && ![string match "spare_*" [$flop getName]]
          && ![reaches_port [[$flop findITerm QN] getNet] 4]} {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    lassign [scan_reorder_chain $list_file $chain $flops $order $head $tail] before after
    incr leaf_links_before $before
    incr leaf_links_after $after
  }
  close $list_file
  puts "scan reorder: links between leaf clock nets $leaf_links_before before, $leaf_links_after after"
}
