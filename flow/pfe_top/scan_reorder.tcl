# Reorder of the top's scan pieces by leaf clock net, once the clock tree is built, by
# the procedures that the tile uses too (flow/scripts/scan_reorder.tcl).
#
# Each chain keeps its order of parts: scan_in[k] -> tiles 0 to 7, chain k -> the top's
# piece k -> scan_out[k] for the eight clk chains, and scan_in[8] -> the cfg_clk flops
# -> scan_out[8]. Only the order of the flops inside a piece changes, so no chain mixes
# clocks; each synchronizer's second stage stays right behind its first, and no piece
# ends on a first stage.

source [file dirname [info script]]/../scripts/scan_reorder.tcl

proc reorder_top_scan {window_size list_path} {
  set list_file [open $list_path w]
  puts $list_file "# piece flops first_flop last_flop (written by flow/pfe_top/scan_reorder.tcl)"
  set leaf_links_before 0
  set leaf_links_after 0

  for {set chain 0} {$chain <= 8} {incr chain} {
    lassign [scan_chain_trace $chain] flops head tail kind source
    if {[llength $flops] == 0} {
      error "scan reorder: the top's piece of chain $chain has no flop"
    }
    if {$chain < 8} {
      if {$kind ne "cell" || [[$source getMaster] getName] ne "pfe_tile"} {
        error "scan reorder: the top's piece of chain $chain does not follow a tile"
      }
    } elseif {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
      error "scan reorder: chain $chain does not start at scan_in\[$chain\]"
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
      set order [concat [scan_synchronizers_together [scan_leaf_order $rest $window_size]] $ending]
    }

    lassign [scan_reorder_chain $list_file $chain $flops $order $head $tail] before after
    incr leaf_links_before $before
    incr leaf_links_after $after
  }
  close $list_file
  puts "scan reorder: links between leaf clock nets $leaf_links_before before, $leaf_links_after after"
}
