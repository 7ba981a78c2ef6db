# Verdict on the clock arrival across the levels: the mean arrival at each tile's
# registers, at the top's flops and at the top's SRAMs, in ps. Fails when the tiles lie
# further apart than the limit, or the top's flops or SRAMs lie further than the limit
# from the tiles' mean, or on a figure that is missing or not a number.

proc check_clock_levels {tile_means flop_mean sram_mean limit} {
  if {![llength $tile_means]} {
    error "clock levels: no tile arrival"
  }
  foreach value [concat $tile_means [list $flop_mean $sram_mean $limit]] {
    if {![string is double -strict $value]} {
      error "clock levels: '$value' is not a time"
    }
  }
  set tile_low [tcl::mathfunc::min {*}$tile_means]
  set tile_high [tcl::mathfunc::max {*}$tile_means]
  set tile_mean [expr {[tcl::mathop::+ {*}$tile_means] / double([llength $tile_means])}]

  set misses {}
  set spread [expr {$tile_high - $tile_low}]
  if {$spread > $limit} {
    lappend misses [format "the tiles lie %.1f ps apart" $spread]
  }
  foreach {group mean} [list "top flops" $flop_mean "top SRAMs" $sram_mean] {
    set offset [expr {$tile_mean - $mean}]
    if {abs($offset) > $limit} {
      lappend misses [format "the %s lie %+.1f ps from the tiles" $group $offset]
    }
  }
  set line [format "clock levels: tile to tile %.1f ps, tile to top flops %+.1f ps, tile to top SRAMs %+.1f ps (limit %.1f)" \
    $spread [expr {$tile_mean - $flop_mean}] [expr {$tile_mean - $sram_mean}] $limit]
  puts $line
  if {[llength $misses]} {
    error "clock levels over $limit ps: [join $misses {, }]"
  }
  return $line
}
