# Clock skew and insertion delay across the two levels at one corner

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/clock_latency.tcl
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[info exists env(TOP_SPEF)] && $env(TOP_SPEF) ne ""} {
  read_spef $env(TOP_SPEF)
  set parasitics "extracted ([file tail $env(TOP_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set corner $env(TOP_CORNER)
set output [open $env(TOP_CLOCK_REPORT) w]
proc say {text} {
  puts $text
  puts $::output $text
}

say "clock levels of pfe_top at $corner, [file tail $env(TOP_INPUT)], parasitics: $parasitics"
say "late rising arrival of clk in ps, from the clk pin"
say ""

# tiles
set liberty [tile_liberty $env(TOP_LIBS)]
set arrivals [tile_register_arrivals $liberty]
say [format "%-10s %9s %9s %10s %10s %12s" tile "clk pin" slew "insertion" "insertion" "registers"]
say [format "%-10s %9s %9s %10s %10s %12s" "" "" "" earliest latest mean]
set tile_means {}
foreach name [lsort -dictionary [dict keys $arrivals]] {
  lassign [dict get $arrivals $name] arrival slew earliest latest mean
  lappend tile_means $mean
  say [format "%-10s %9.1f %9.1f %10.1f %10.1f %12.1f" $name $arrival $slew $earliest $latest $mean]
}
set tile_low [tcl::mathfunc::min {*}$tile_means]
set tile_high [tcl::mathfunc::max {*}$tile_means]
set tile_mean [expr {[tcl::mathop::+ {*}$tile_means] / double([llength $tile_means])}]
say ""

# the top's own registers and SRAMs
set sram_pins {}
set flop_pins {}
foreach pin [register_clock_pins clk] {
  if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
    lappend sram_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
lassign [arrival_statistics $flop_pins] flop_mean flop_low flop_high flop_count
lassign [arrival_statistics $sram_pins] sram_mean sram_low sram_high sram_count
lassign [arrival_statistics [register_clock_pins cfg_clk]] cfg_mean cfg_low cfg_high cfg_count
say [format "%-28s %6s %9s %9s %9s" group pins mean least largest]
say [format "%-28s %6d %9.1f %9.1f %9.1f" "tile registers (8 tiles)" 8 $tile_mean $tile_low $tile_high]
say [format "%-28s %6d %9.1f %9.1f %9.1f" "top flops on clk" $flop_count $flop_mean $flop_low $flop_high]
say [format "%-28s %6d %9.1f %9.1f %9.1f" "top SRAMs" $sram_count $sram_mean $sram_low $sram_high]
say [format "%-28s %6d %9.1f %9.1f %9.1f" "top flops on cfg_clk" $cfg_count $cfg_mean $cfg_low $cfg_high]
say ""
say [format "tile to tile: %.1f ps between the earliest and the latest tile" [expr {$tile_high - $tile_low}]]
say [format "tile to top flops: %+.1f ps (mean of the tiles' registers less mean of the top's flops)" \
  [expr {$tile_mean - $flop_mean}]]
say [format "tile to top SRAMs: %+.1f ps" [expr {$tile_mean - $sram_mean}]]
close $output
