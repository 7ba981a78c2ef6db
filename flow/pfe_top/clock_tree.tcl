# Clock trees of pfe_top, their balance against the tiles and at the port registers, the
# scan pieces regrouped by leaf clock net, and repair on them

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/clock_latency.tcl
set_dont_use $env(TOP_REPAIR_DONT_USE)

set spine_buffer BUFx12f_ASAP7_75t_L
set pin_buffer BUFx6f_ASAP7_75t_L
set pin_buffer_offset 2.0
set delay_buffer BUFx4_ASAP7_75t_L
set longest_hop 100.0
set site_width 0.054
set row_height 0.270

proc um {value} {
  expr {double($value) / $::dbu}
}

proc database_units {value} {
  expr {int(round($value * $::dbu))}
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# a buffer of the clock network at x, y (um), from one net to another; the buffer takes
# its output net's name with _buffer added
proc clock_buffer {name master_name x y input_net output_net} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock tree: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master ${name}_buffer]
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {round($y / $::row_height) * $::row_height}]
  $inst setLocation [database_units $x] [database_units $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lappend ::own_buffers [$inst getName]
  lappend ::own_nets [$output_net getName]
  return $inst
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set own_buffers {}
set own_nets {}

# the tiles' clk pins by query, off clk while the tree builder works
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tile_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "pfe_tile"} {
    lappend tile_pins $iterm
  }
}
if {[llength $tile_pins] != 8} {
  error "clock tree: clk reaches [llength $tile_pins] tile clk pins, not 8"
}
foreach iterm $tile_pins {
  $iterm disconnect
}

# The spare flops' clock pins, off their clock while the tree builder works: the tree
# is then built for the logic alone, and the spare flops get a tree of their own once
# it stands (below). Spare flops among the tree's sinks moved its strip leaves with a
# few sinks more or less (link transmit leaves 64 to 97 ps late in runs 12G and 12K;
# engine port leaves early in run 12M) and drew hold buffers into the force strip.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && [string match "SDF*" [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    lappend spare_flops $inst [[$clock_pin getNet] getName]
    $clock_pin disconnect
  }
}
puts "clock tree: [expr {[llength $spare_flops] / 2}] spare flops off the clock while the tree is built"

# The register trees. Branches behind the clock gates are balanced against the rest,
# and the SRAMs' clock pins are sinks like the flops'.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew $env(TOP_MAX_SKEW) -max_slew $env(TOP_CLOCK_SLEW) -no_inverters {*}$env(TOP_CTS_OPTIONS)

# The tree builder places its buffers where the legalizer leaves them, and a strip's
# region admits only its own group: the buffers of a strip's registers then land just
# outside the strip's ends and drive registers up to 80 um away. A clock buffer whose
# loads all belong to one region's group joins that group, at the middle of its loads;
# buffers above join once all their loads have, so a strip's subtree moves in whole.
set joined 1
set strip_buffers 0
while {$joined} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match "clkbuf_*" [$inst getName]]} {
      continue
    }
    set group ""
    set x 0.0
    set y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load_group [[$iterm getInst] getGroup]
      if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
        set group ""
        break
      }
      set group $load_group
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr loads
    }
    if {$group eq ""} {
      continue
    }
    $group addInst $inst
    set middle_x [um [expr {$x / $loads}]]
    set middle_y [um [expr {$y / $loads}]]
    $inst setLocation [database_units [expr {round($middle_x / $site_width) * $site_width}]] \
      [database_units [expr {round($middle_y / $row_height) * $row_height}]]
    incr strip_buffers
    incr joined
  }
}
puts "clock tree: $strip_buffers clock buffers join the strip of their registers"
set register_roots {}
foreach iterm [$clock_net getITerms] {
  lappend register_roots [$iterm getInst]
}
if {[llength $register_roots] != 1} {
  error "clock tree: the clk pin drives [llength $register_roots] cells after the tree builder, not its one root"
}
set register_root [lindex $register_roots 0]
puts "clock tree: register tree from [$register_root getName]"

# The band's centre line lies halfway between the tile rows; the tile columns share
# their clk pins' x, since the lower row is turned by 180 degrees.
set columns {}
foreach iterm $tile_pins {
  lassign [pin_center $iterm] x y
  dict lappend columns [format %.0f $x] [list $iterm $x $y]
}
set column_x {}
set band_center 0.0
foreach key [dict keys $columns] {
  set members [dict get $columns $key]
  if {[llength $members] != 2} {
    error "clock tree: the tile column at x = $key has [llength $members] clk pins, not 2"
  }
  lappend column_x [lindex $members 0 1]
  foreach member $members {
    set band_center [expr {$band_center + [lindex $member 2] / 8.0}]
  }
}
set column_x [lsort -real $column_x]
set middle [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
puts [format "clock tree: band centre line at y = %.3f um, tile columns at x = %s, middle %.3f um" \
  $band_center [join [lmap x $column_x {format %.3f $x}] ", "] $middle]

# Spine: from the clk pin along the centre line to the middle, a buffer every
# $longest_hop um at most, the last hop being the tile tree's first buffer. It starts
# beside the register tree's root.
set core [$block getCoreArea]
set spine_start [expr {[um [$core xMin]] + 2.0}]
set hops [expr {int(ceil(($middle - $spine_start) / $longest_hop))}]
set spine_net $clock_net
for {set hop 0} {$hop < $hops} {incr hop} {
  set x [expr {$spine_start + $hop * ($middle - $spine_start) / $hops}]
  set output [new_net clock_spine_$hop]
  clock_buffer clock_spine_$hop $spine_buffer $x $band_center $spine_net $output
  set spine_net $output
}
set middle_net $spine_net

# Tile branch: a buffer at the middle, one at each half of the columns and one a column
# on the centre line, which drives a buffer beside each of the column's two clk pins,
# 64 um up and down. The buffers at the pins keep the slew there low.
proc tile_branch {name xs input_net} {
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set output [new_net $name]
  clock_buffer $name $::spine_buffer $x $::band_center $input_net $output
  if {[llength $xs] == 1} {
    foreach member [dict get $::columns [format %.0f $x]] {
      lassign $member iterm pin_x pin_y
      set side [expr {$pin_y > $::band_center ? "upper" : "lower"}]
      set toward_band [expr {$pin_y > $::band_center ? -$::pin_buffer_offset : $::pin_buffer_offset}]
      set pin_net [new_net ${name}_$side]
      clock_buffer ${name}_$side $::pin_buffer $pin_x [expr {$pin_y + $toward_band}] $output $pin_net
      $iterm connect $pin_net
    }
    return
  }
  set half [expr {[llength $xs] / 2}]
  tile_branch ${name}_west [lrange $xs 0 [expr {$half - 1}]] $output
  tile_branch ${name}_east [lrange $xs $half end] $output
}
tile_branch clock_tiles $column_x $middle_net
set tile_root [$block findInst clock_tiles_buffer]
global_connect

# legal places for the tile tree before it is timed
set_placement_padding -global -left 1 -right 1
detailed_placement

set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
source $env(TOP_PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Balance: delay cells in front of the branch that is early, until the top's registers
# and the tiles' registers are within half a delay cell.
set tile_liberty [tile_liberty $env(TOP_LIBS)]
set register_pins [register_clock_pins clk]

proc level_difference {} {
  lassign [arrival_statistics $::register_pins] register_mean
  set sum 0.0
  dict for {name values} [tile_register_arrivals $::tile_liberty] {
    set sum [expr {$sum + [lindex $values 4]}]
  }
  list [expr {$register_mean - $sum / 8}] $register_mean [expr {$sum / 8}]
}

proc delay_in_front {inst name} {
  set input [$inst findITerm A]
  set net [$input getNet]
  set location [$inst getLocation]
  set output [new_net $name]
  $input disconnect
  $input connect $output
  clock_buffer $name $::delay_buffer [um [lindex $location 0]] [um [lindex $location 1]] $net $output
}

set delays 0
while {1} {
  lassign [level_difference] difference register_mean tile_mean
  puts [format "clock tree: top registers %.1f ps, tile registers %.1f ps, difference %+.1f ps" \
    $register_mean $tile_mean $difference]
  if {abs($difference) < $env(TOP_LEVEL_TOLERANCE) || $delays >= 12} {
    break
  }
  incr delays
  if {$difference > 0} {
    set tile_root [delay_in_front $tile_root clock_tile_delay_$delays]
  } else {
    set register_root [delay_in_front $register_root clock_register_delay_$delays]
  }
  estimate_parasitics -placement
}
if {abs($difference) >= $env(TOP_LEVEL_TOLERANCE)} {
  error [format "clock tree: the levels stay %+.1f ps apart after %d delay cells" $difference $delays]
}

# Late gated branches. The tree builder balances the branches behind the clock gates
# only roughly, and the branch of the link strip on the north edge came 55 to 65 ps
# late at every corner, over the port registers' limit. A gate whose registers arrive
# later than the mean by more than twice the tolerance takes its clock one level higher
# in the tree, if that brings its registers nearer the mean. One level only: the
# placement estimate prices the longer wire from the upper net to the gate dearly, and
# the link strip's gate, taken two levels up (+48.7 to -10.8 ps by the estimate), came
# 43 ps early at the slow corner once routed. Moving every gate over the tolerance
# loaded the upper nets and cost 35 ps of setup elsewhere.
proc registers_behind {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [expr {[string match BUF* $master] ? "Y" : "GCLK"}]
      lappend pins {*}[registers_behind [[$inst findITerm $output] getNet]]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc lateness {pins} {
  lassign [arrival_statistics $pins] gate_mean
  lassign [arrival_statistics $::register_pins] all_mean
  expr {$gate_mean - $all_mean}
}

set raised 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set pins [registers_behind [[$gate findITerm GCLK] getNet]]
  if {[llength $pins] == 0} {
    continue
  }
  set late [lateness $pins]
  if {$late <= 2 * $env(TOP_LEVEL_TOLERANCE)} {
    continue
  }
  set clock_input [$gate findITerm CLK]
  set net [$clock_input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver getName] eq [$register_root getName]} {
    continue
  }
  set upper [[$driver findITerm A] getNet]
  $clock_input disconnect
  $clock_input connect $upper
  estimate_parasitics -placement
  set now [lateness $pins]
  if {abs($now) >= abs($late)} {
    $clock_input disconnect
    $clock_input connect $net
    estimate_parasitics -placement
    continue
  }
  puts [format "clock tree: %s takes its clock from %s, its registers %+.1f ps from the mean, were %+.1f" \
    [$gate getName] [$upper getName] $now $late]
  incr raised
}
puts "clock tree: $raised moves of clock gates one level up"

# Port registers on a late or early leaf. The tree builder hangs a few registers on a
# leaf a level deeper than their neighbours' (three link transmit registers came 40 ps
# late at every corner, over the port registers' limit). A port register, which the
# link and engine ports reach or which drives them, that lies more than the
# tolerance from the mean takes its clock from the leaf net within 30 um, in the same
# gated or free part of the tree, whose registers lie nearest the mean, if that is
# nearer by 10 ps or more. A leaf takes four such registers at most, so that its own
# arrival stays.
proc clock_domain {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc leaf_nets {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
    if {[llength $pins] > 0} {
      lassign [[$driver getInst] getLocation] x y
      dict set leaves [$net getName] [list $net [um $x] [um $y] $pins [clock_domain $net]]
    }
  }
  return $leaves
}

set port_inputs [get_ports -filter "direction == input" {nl_* ie_*}]
set port_outputs [get_ports -filter "direction == output" {nl_* ie_*}]
set port_flops {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] [get_fanin -to $port_outputs -startpoints_only -flat]] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
    dict set port_flops [$inst getName] $inst
  }
}
lassign [arrival_statistics $register_pins] register_mean
set leaves [leaf_nets]
set leaf_offsets {}
dict for {name leaf} $leaves {
  lassign [arrival_statistics [lindex $leaf 3]] leaf_mean
  dict set leaf_offsets $name [expr {$leaf_mean - $register_mean}]
}
set port_moves 0
set taken [dict create]
dict for {name inst} $port_flops {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {![dict exists $leaves [$net getName]]} {
    continue
  }
  set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $register_mean}]
  if {abs($offset) <= $env(TOP_LEVEL_TOLERANCE)} {
    continue
  }
  lassign [$inst getLocation] x y
  set domain [lindex [dict get $leaves [$net getName]] 4]
  set best ""
  set best_offset $offset
  dict for {leaf_name leaf} $leaves {
    lassign $leaf leaf_net leaf_x leaf_y pins leaf_domain
    if {$leaf_domain ne $domain || $leaf_name eq [$net getName] || abs($leaf_x - [um $x]) + abs($leaf_y - [um $y]) > 30.0} {
      continue
    }
    if {[dict exists $taken $leaf_name] && [dict get $taken $leaf_name] >= 4} {
      continue
    }
    set leaf_offset [dict get $leaf_offsets $leaf_name]
    if {abs($leaf_offset) < abs($best_offset) - 10.0} {
      set best $leaf_net
      set best_offset $leaf_offset
    }
  }
  if {$best ne ""} {
    dict incr taken [$best getName]
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "clock tree: %s moves from %s (%+.1f ps) to %s (%+.1f ps)" $name [$net getName] $offset \
      [$best getName] $best_offset]
    incr port_moves
    # a leaf left without a load goes, with its buffer
    if {[$net getITermCount] == 1} {
      set driver [[$net getFirstOutput] getInst]
      set net_name [$net getName]
      puts "clock tree: [$driver getName] drives nothing now, removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      dict unset leaves $net_name
    }
  }
}
estimate_parasitics -placement
puts "clock tree: $port_moves port registers moved to another leaf"

# The spare flops get a tree of their own, from a buffer on their clock's port net,
# built once the logic's tree stands, and delay cells in front of it until their mean
# arrival is no more than 12 ps before the top's registers'. Hung on the leaves of the
# logic's tree instead, or on buffers of their own fed from those leaves over up to
# 355 um, they broke the clock slew limit at 82 flops of the feeding leaves (94.5 ps at
# TT, limit 60; run 12XR), and every change of those feeds moved the detailed route
# (runs 12U to 12XH). On a tree of their own they leave the logic's tree as it was and
# passed sign-off's clock checks (runs 12XT and 13E).
set spare_nets {}
set spare_roots [dict create]
foreach {inst root} $spare_flops {
  dict set spare_roots $root 1
}
foreach root [dict keys $spare_roots] {
  set bterm [$block findBTerm $root]
  set box [$bterm getBBox]
  set bx [expr {[um [$box xMin]] + 3.0}]
  set by [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set net [new_net "clock_spares_$root"]
  clock_buffer "clock_spares_$root" BUFx12f_ASAP7_75t_L $bx $by [$bterm getNet] $net
  foreach {inst flop_root} $spare_flops {
    if {$flop_root eq $root} {
      [$inst findITerm CLK] connect $net
    }
  }
  lappend spare_nets "clock_spares_$root"
}
clock_tree_synthesis -clk_nets $spare_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew $env(TOP_MAX_SKEW) -max_slew $env(TOP_CLOCK_SLEW) -no_inverters {*}$env(TOP_CTS_OPTIONS)
detailed_placement
estimate_parasitics -placement
set spare_delays 0
foreach root [dict keys $spare_roots] {
  set pins {}
  foreach {inst flop_root} $spare_flops {
    if {$flop_root eq $root} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  set reference [expr {$root eq "clk" ? $register_pins : [register_clock_pins $root]}]
  for {set round 0} {$round < 30} {incr round} {
    lassign [arrival_statistics $pins] spare_mean
    lassign [arrival_statistics $reference] reference_mean
    puts [format "clock tree: spare flops of %s at %.1f ps, registers at %.1f ps" $root $spare_mean $reference_mean]
    if {$spare_mean >= $reference_mean - 12.0} {
      break
    }
    delay_in_front [$block findInst "clock_spares_${root}_buffer"] "clock_spares_${root}_delay_$round"
    incr spare_delays
    detailed_placement
    estimate_parasitics -placement
  }
}
puts "clock tree: [expr {[llength $spare_flops] / 2}] spare flops on trees of their own, $spare_delays delay cells in front"

# the scan pieces by leaf clock net, before hold repair
source [file dirname [info script]]/scan_reorder.tcl
reorder_top_scan $env(TOP_SCAN_WINDOW) $env(TOP_REPORTS)/scan_pieces.txt

# Slew and capacitance on the new scan links: where a band of flops passes the SRAMs,
# two neighbours in the chain can stand 275 um apart, and such a link broke the scan
# input's slew limit once routed (run K).
estimate_parasitics -placement
repair_design

# legal places for the delay cells, and the hand-built part of the tree kept out of
# later repair
detailed_placement
set_dont_touch [get_cells $own_buffers]
set_dont_touch [get_nets $own_nets]
puts "clock tree: [llength $own_buffers] cells of our own, $delays of them delay cells"

estimate_parasitics -placement
lassign [level_difference] difference register_mean tile_mean
puts [format "clock tree: legal places: top registers %.1f ps, tile registers %.1f ps, difference %+.1f ps" \
  $register_mean $tile_mean $difference]
report_clock_skew -digits 1
report_clock_latency -digits 1
puts "after the clock tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup at the slow corner with scan_en held at 0, LVT first and then SLVT (as at
# placement), then hold at both corners with scan_en free, so that the shift paths
# through the scan inputs get hold repair too. With SLVT free from the start, the
# repair of run T turned 1,717 cells SLVT, most on paths that met.
set_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 0
puts "after LVT repair"
report_worst_slack -max -digits 1
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $env(TOP_REPAIR_DONT_USE)
repair_timing -setup -setup_margin 0

# Hold with LVT cells and the kit's delay cells (HB1 to HB4), which the dont-use list bars
# for congestion with every other xp size: an input port needs 40 to 60 ps of padding
# at the fast corner, which took six BUFx2 a bit in run T and takes two or three delay
# cells. No SLVT cell pads hold.
set_dont_use {*_ASAP7_75t_SL}
unset_dont_use {HB*xp67_ASAP7_75t_L}
free_scan_enable
# No mode times scan_en's own paths: both sign-off modes hold it constant, and the
# integration notes ("Scan") have it change only while the test clock stands still,
# between shift and capture. Its paths to the SE pins therefore get no hold padding
# (run T padded them with 13 buffers); it is free here only for the shift paths.
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin $env(TOP_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_dont_use {HB*xp67_ASAP7_75t_L}
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $env(TOP_REPAIR_DONT_USE)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "after clock tree repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
save_stage clock_tree
