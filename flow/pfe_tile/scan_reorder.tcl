# Reorder of each scan chain by leaf clock net, once the clock tree is built, by the
# procedures that the top uses too (flow/scripts/scan_reorder.tcl). Gathering a leaf's
# flops from the whole chain cut the hold buffers of this tile from 6,181 to 2,221 for
# 13% more wire and 6% more power; a window of 64 flops cuts them to 3,595 for 4% more
# wire. Chains keep their flops, their lengths and their ports.

source $::env(FLOW_DIR)/scripts/scan_reorder.tcl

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

    # no chain ends on a synchronizer's first stage
    if {[string match "*.stage1*" [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    lassign [scan_reorder_chain $list_file $chain $flops $order $head $tail] before after
    incr leaf_links_before $before
    incr leaf_links_after $after
  }
  close $list_file
  puts "scan reorder: links between leaf clock nets $leaf_links_before before, $leaf_links_after after"
}
