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

# Port registers: the top's flops that the link and engine ports reach or that drive
# them, against the mean of all the top's flops on clk, each taken midway between its
# early and late arrival (so that the derates cancel), as the port budgets count.
proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
proc flop_clock_pin {pin} {
  set instance [get_property $pin instance]
  set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
  if {[llength $clock_pin] == 1 && [string match SDF* [get_property $instance ref_name]]} {
    return $clock_pin
  }
  return ""
}
set sum 0.0
foreach pin $flop_pins {
  set sum [expr {$sum + [midway $pin]}]
}
set flop_midway [expr {$sum / [llength $flop_pins]}]
set port_flops {}
set inputs [get_ports -filter "direction == input" {nl_* ie_*}]
set outputs [get_ports -filter "direction == output" {nl_* ie_*}]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  set clock_pin [flop_clock_pin $pin]
  if {$clock_pin ne ""} {
    dict set port_flops [get_full_name $clock_pin] $clock_pin
  }
}
set worst 0.0
set worst_name ""
dict for {name pin} $port_flops {
  set offset [expr {[midway $pin] - $flop_midway}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $name
  }
}
set period [get_property [get_clocks clk] period]
set limit [expr {max(0.05 * $period, 30.0)}]
say [format "port registers: %d, the farthest from the mean (%.1f ps, midway) %+.1f ps at %s (limit %.1f)" \
  [dict size $port_flops] $flop_midway $worst $worst_name $limit]

# verdicts: the levels against their limit, the port registers against theirs
source [file dirname [info script]]/../scripts/clock_levels.tcl
set failures {}
if {[catch {check_clock_levels $tile_means $flop_mean $sram_mean $env(TOP_LEVEL_SKEW_LIMIT)} verdict]} {
  lappend failures $verdict
}
puts $output $verdict
if {![dict size $port_flops]} {
  lappend failures "port registers: none found"
} elseif {abs($worst) > $limit} {
  lappend failures [format "port register %s lies %+.1f ps from the mean, over %.1f ps" $worst_name $worst $limit]
}
close $output
if {[llength $failures]} {
  error [join $failures "; "]
}
