# Reorder of the top's scan pieces by leaf clock net, once the clock tree is built, by
# the tile's method (flow/pfe_tile/scan_reorder.tcl): a link between two flops on one
# leaf buffer sees almost no skew and meets hold as it is, while a link between two
# leaves needs hold buffers at the fast corner. Within each window of the location
# order, the flops of one leaf are gathered, the leaves keep the order of their mean
# place, and within a leaf each next flop is the nearest to the one before.
#
# Each chain keeps its order of parts: scan_in[k] -> tiles 0 to 7, chain k -> the top's
# piece k -> scan_out[k] for the eight clk chains, and scan_in[8] -> the cfg_clk flops
# -> scan_out[8]. Only the order of the flops inside a piece changes, so no chain mixes
# clocks; each synchronizer's second stage stays right behind its first, and no piece
# ends on a first stage.

source [file dirname [info script]]/../scripts/scan_chain_check.tcl

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The top's flops of chain k from the first to the last, the net that feeds the first
# one's SI (the tile's exit, or the scan_in[8] port's net) and the pin that takes the
# last flop's output towards scan_out[k]
proc piece_flops {chain} {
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
  lassign [chain_source $net] kind source
  while {$kind eq "cell" && [string match "SDF*" [[$source getMaster] getName]]} {
    set flops [linsert $flops 0 $source]
    set head [[$source findITerm SI] getNet]
    lassign [chain_source $head] kind source
  }
  if {$chain < 8} {
    if {$kind ne "cell" || [[$source getMaster] getName] ne "pfe_tile"} {
      error "scan reorder: the top's piece of chain $chain does not follow a tile"
    }
  } elseif {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
    error "scan reorder: chain $chain does not start at scan_in\[$chain\]"
  }
  list $flops $head $tail
}

# window order, then leaves gathered, then nearest neighbours within a leaf
proc leaf_order {flops window_size} {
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
  return $order
}

# each synchronizer's second stage right behind its first, as the stitch made them
proc synchronizers_together {order} {
  set by_name {}
  foreach flop $order {
    dict set by_name [$flop getName] $flop
  }
  set seconds {}
  foreach flop $order {
    if {[regsub {\.stage1\$} [$flop getName] {.stage2$} second] && [dict exists $by_name $second]} {
      dict set seconds [$flop getName] [dict get $by_name $second]
    }
  }
  set moved [lmap second [dict values $seconds] {$second getName}]
  set result {}
  foreach flop $order {
    if {[$flop getName] in $moved} {
      continue
    }
    lappend result $flop
    if {[dict exists $seconds [$flop getName]]} {
      lappend result [dict get $seconds [$flop getName]]
    }
  }
  return $result
}

proc reorder_top_scan {window_size list_path} {
  set block [ord::get_db_block]
  set list_file [open $list_path w]
  puts $list_file "# piece flops first_flop last_flop (written by flow/pfe_top/scan_reorder.tcl)"
  set leaf_links_before 0
  set leaf_links_after 0

  for {set chain 0} {$chain <= 8} {incr chain} {
    lassign [piece_flops $chain] flops head tail
    if {[llength $flops] == 0} {
      error "scan reorder: the top's piece of chain $chain has no flop"
    }
    # The last flop stays last: its output can reach scan_out[k] through a buffer that
    # also drives its functional loads, which must not move to another flop. With it
    # stays its synchronizer's first stage, if it is a second stage; the stitch never
    # ended a piece on a first stage.
    set last [lindex $flops end]
    set rest [lrange $flops 0 end-1]
    set ending [list $last]
    if {[regsub {\.stage2\$} [$last getName] {.stage1$} first]} {
      foreach flop $rest {
        if {[$flop getName] eq $first} {
          set rest [lsearch -all -inline -not -exact $rest $flop]
          set ending [list $flop $last]
        }
      }
    }
    set order $ending
    if {[llength $rest] > 0} {
      set order [concat [synchronizers_together [leaf_order $rest $window_size]] $ending]
    }
    if {[llength $order] != [llength $flops]} {
      error "scan reorder: piece $chain lost flops ([llength $flops] to [llength $order])"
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
      if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        lappend old_drivers [$driver getInst]
      }
      $scan_input disconnect
    }
    set previous $head
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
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
