# Scan reorder by leaf clock net, shared by the tile and the top

source [file dirname [info script]]/scan_chain_check.tcl
source [file dirname [info script]]/scan_stitch.tcl

# The flops that lead to scan_out[chain], from the first to the last, back through the
# port's buffers to where the flops end. Returns the flops, the net that feeds the first
# one's SI, the pin that takes the last one's output towards the port, and what drives
# that first net (as chain_source gives it).
proc scan_chain_trace {chain} {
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
    if {$tail eq "NULL"} {
      error "scan reorder: scan_out\[$chain\] is driven by [$inst getName], not a flop or a buffer"
    }
    set net [$tail getNet]
  }
  if {$tail eq ""} {
    error "scan reorder: scan_out\[$chain\] has no port buffer"
  }

  set flops {}
  set head ""
  lassign [chain_source $net] kind source
  while {$kind eq "cell" && [string match "SDF*" [[$source getMaster] getName]]} {
    set flops [linsert $flops 0 $source]
    set head [[$source findITerm SI] getNet]
    lassign [chain_source $head] kind source
  }
  list $flops $head $tail $kind $source
}

# A link between two flops on one leaf buffer sees almost no skew and meets hold as it
# is, while a link between two leaves needs hold buffers at the fast corner. So within
# each window of the location order the flops of one leaf are gathered, the leaves keep
# the order of their mean place, and within a leaf each next flop is the nearest to the
# one before. The window bounds how far a link can reach back or ahead.
proc scan_leaf_order {flops window_size} {
  set leaves {}
  set members [dict create]
  for {set start 0} {$start < [llength $flops]} {incr start $window_size} {
    set window [dict create]
    set index $start
    foreach flop [lrange $flops $start [expr {$start + $window_size - 1}]] {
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

  set order {}
  set last [scan_centre [lindex $flops 0]]
  foreach entry $leaves {
    set left [lmap member [dict get $members [lindex $entry 1]] { lindex $member 1 }]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set position 0
      foreach flop $left {
        lassign [scan_centre $flop] x y
        set distance [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set flop [lindex $left $best]
      lappend order $flop
      set last [scan_centre $flop]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# links in a chain between flops on different leaf clock nets
proc scan_leaf_links {flops} {
  set links 0
  for {set link 1} {$link < [llength $flops]} {incr link} {
    if {[[[lindex $flops $link] findITerm CLK] getNet] ne [[[lindex $flops $link-1] findITerm CLK] getNet]} {
      incr links
    }
  }
  return $links
}

# Stitches the flops again in the new order, from the net head to the pin tail; the
# buffers, delay cells and inverters that drove their SI pins go where nothing else
# loads them.
proc scan_restitch {flops order head tail} {
  if {[llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops]} {
    error "scan reorder: the new order does not hold the same [llength $flops] flops"
  }
  set old_drivers {}
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    set driver [[$scan_input getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      lappend old_drivers [$driver getInst]
    }
    $scan_input disconnect
  }
  set last_net [scan_stitch $order $head]
  $tail disconnect
  $tail connect $last_net
  foreach inst [lsort -unique $old_drivers] {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# Stitches one chain in its new order and writes its line to the chain list; returns
# the chain's links between leaf clock nets before and after
proc scan_reorder_chain {list_file chain flops order head tail} {
  set links [list [scan_leaf_links $flops] [scan_leaf_links $order]]
  scan_restitch $flops $order $head $tail
  puts $list_file [format "%d %d %s %s" $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  return $links
}
