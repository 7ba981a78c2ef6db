# Reorder of each scan chain by leaf clock net, once the clock tree is built. A link
# between two flops on the same leaf buffer sees almost no skew and meets hold as it
# is; a link between two leaves needs hold buffers at the fast corner. So the flops of
# one leaf are made neighbours, but only within a window of the location order, since
# gathering a leaf's flops from the whole chain lengthens the links: on this tile that
# cut the hold buffers from 6,181 to 2,221 for 13% more wire and 6% more power, and a
# window of 64 flops cuts them to 3,595 for 4% more wire. Chains keep their flops,
# their lengths and their ports.

source $::env(FLOW_DIR)/scripts/scan_chain_check.tcl

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops of one chain from its first to its last, with the net that feeds the first SI
# and the pin that takes the last flop's output towards scan_out
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan reorder: chain $chain breaks off"
    }
    set inst [$driver getInst]
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      break
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  if {$tail eq ""} {
    error "scan reorder: scan_out\[$chain\] has no port buffer"
  }

  set flops {}
  lassign [chain_source $net] kind source
  while {$kind eq "cell"} {
    set flops [linsert $flops 0 $source]
    set head [[$source findITerm SI] getNet]
    lassign [chain_source $head] kind source
  }
  if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
    error "scan reorder: chain $chain does not start at scan_in\[$chain\]"
  }
  list $flops $head $tail
}

set ::scan_reorder_window $::env(FLOW_SCAN_WINDOW)

proc reorder_scan_chains {count} {
  set block [ord::get_db_block]
  set list_file [open $::env(FLOW_OUT)/scan_chains.txt w]
  puts $list_file "# chain length first_flop last_flop (written by flow/pfe_tile/scan_reorder.tcl)"
  set leaf_links_before 0
  set leaf_links_after 0

  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [chain_flops $chain] flops head tail

    # Within each window of the location order, the flops of one leaf are gathered and
    # the leaves keep the order of their mean place. A window of $::scan_reorder_window
    # flops bounds how far a link can reach back or ahead.
    set leaves {}
    set members [dict create]
    for {set start 0} {$start < [llength $flops]} {incr start $::scan_reorder_window} {
      set window [dict create]
      set index $start
      foreach flop [lrange $flops $start [expr {$start + $::scan_reorder_window - 1}]] {
        dict lappend window [[$flop findITerm CLK] getNet] [list $index $flop]
        incr index
      }
      set window_leaves {}
      dict for {leaf entries} $window {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}]
        lappend window_leaves [list $mean "$start/$leaf"]
        dict set members "$start/$leaf" $entries
      }
      lappend leaves {*}[lsort -real -index 0 $window_leaves]
    }

    # within a leaf, each next flop the nearest to the one before
    set order {}
    set last [centre_of [lindex $flops 0]]
    foreach entry $leaves {
      set left [lmap member [dict get $members [lindex $entry 1]] { lindex $member 1 }]
      while {[llength $left]} {
        set best 0
        set best_distance ""
        set position 0
        foreach flop $left {
          lassign [centre_of $flop] x y
          set distance [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        set flop [lindex $left $best]
        lappend order $flop
        set last [centre_of $flop]
        set left [lreplace $left $best $best]
      }
    }

    # no chain ends on a synchronizer's first stage
    if {[string match "*.stage1*" [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    for {set link 1} {$link < [llength $flops]} {incr link} {
      if {[[[lindex $flops $link] findITerm CLK] getNet] ne [[[lindex $flops $link-1] findITerm CLK] getNet]} {
        incr leaf_links_before
      }
      if {[[[lindex $order $link] findITerm CLK] getNet] ne [[[lindex $order $link-1] findITerm CLK] getNet]} {
        incr leaf_links_after
      }
    }

    # stitch again in the new order; buffers left without a load go
    set old_drivers {}
    foreach flop $flops {
      set scan_input [$flop findITerm SI]
      set driver [[$scan_input getNet] getFirstOutput]
      if {$driver ne "NULL" && ![string match "SDF*" [[[$driver getInst] getMaster] getName]]} {
        lappend old_drivers [$driver getInst]
      }
      $scan_input disconnect
    }
    set previous $head
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    foreach inst [lsort -unique $old_drivers] {
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
    }

    puts $list_file [format "%d %d %s %s" $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $list_file
  puts "scan reorder: links between leaf clock nets $leaf_links_before before, $leaf_links_after after"
}
