# Recovery ECO on the routed top, after the timing ECO: hold buffers that no end needs
# come out, setup-repair buffers whose driver can take their loads come out, the changed
# nets are routed again, and SLVT cells go back to LVT where every path through them keeps
# the margin. The stage ends with fill, the router's markers and extraction.
#
# Every step is timed on extracted parasitics at both corners: the buffers on the timing
# ECO's extraction (a net that a change joins is estimated until it is routed), the swaps
# on the extraction of the new routes, which needs no routing of its own.
#
# Margins. Sign-off must keep setup at SS and hold at FF at the release's figures (setup
# +5.3 ps, hold +4.0 ps). This stage times on its own extraction, which reads the same wire
# for both corners, while sign-off extracts each corner with its own RC, so the two differ
# by endpoint, most on long wires. On release 1.0's layout (run Z1) this session's slack
# was compared with sign-off's at every endpoint within 60 ps of a miss for setup (242
# ends) and within 40 ps for hold (10,392 ends). For setup at SS this session read up to
# 6.8 ps more slack than sign-off (link inputs, nl_rx_data[6] and [40]) and up to 9.0 ps
# less. For hold at FF it read up to 2.6 ps more at the scan inputs near the bar (SI,
# 1,354 ends under 15 ps), and up to 8.2 ps more at the other ends (8.2 ps at the reset
# pin of u_tile_7, 5.5 ps at an SRAM data pin, 4.1 ps at a link input). At SS, hold read
# at most 2.6 ps more. The margins are the bars plus those gaps, rounded up: setup
# 5.3 + 6.8 = 12.1 ps, hold 4.0 + 2.6 = 6.6 ps at scan inputs and 4.0 + 8.2 = 12.2 ps
# elsewhere, at both corners. A change keeps every end that it touches at its margin, or
# at what the end had if that was less. After the route every end is timed again: the
# changes on the path to an end that fell under its margin are undone, and an end still
# under its hold margin gets a hold buffer of its own where its setup has room for one.
#
# The constraints are read before the parasitics, as in the timing ECO, so that the port
# budgets count from the register that this comparison was made with.

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/route_finish.tcl
set_dont_use $env(TOP_REPAIR_DONT_USE)
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
# The libraries' slew limit (320 ps) less a margin for the gap between this flow's
# extraction and sign-off's: sign-off read 328.6 ps on a pin that this flow had brought
# under 320 ps (run 11H of release 1.1). Pins with a tighter limit of their own keep it.
set_max_transition $env(TOP_ECO_SLEW_LIMIT) [current_design]
# The link inputs' budget, taken this much later: sign-off's extraction reads up to 6.8 ps
# less setup slack than this flow's on the paths from the link inputs (recover.tcl's
# header), and run 11H ended 0.1 ps under sign-off's setup bar there. The port list,
# budget and reference register are the constraints' own.
set_input_delay {*}$::on_clk -max [expr {$::link_budget + $env(TOP_ECO_LINK_MARGIN)}] $::link_inputs
foreach corner {ss ff} {
  read_spef -corner $corner $env(TOP_SPEF)
}
puts "before the recovery, extracted"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set setup_margin $env(TOP_RECOVER_SETUP_MARGIN)
set scan_hold_margin $env(TOP_RECOVER_SCAN_HOLD_MARGIN)
set hold_margin $env(TOP_RECOVER_HOLD_MARGIN)
set reports $env(TOP_REPORTS)/recover
file mkdir $reports
set log [open $reports/changes.txt w]

proc is_filler {inst} {
  regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]
}
proc count_cells {} {
  set cells 0
  set slvt 0
  set hold 0
  foreach inst [$::block getInsts] {
    if {[is_filler $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
    if {[regexp {^hold[0-9]} [$inst getName]]} {
      incr hold
    }
  }
  return [list $cells $slvt $hold]
}
proc report_counts {when} {
  lassign [count_cells] cells slvt hold
  puts [format "recover: %s: %d cells, %d SLVT (%.1f %%), %d hold buffers" $when $cells $slvt \
    [expr {100.0 * $slvt / $cells}] $hold]
}
report_counts "before"

# Room for the routes that change: the fillers go, and come back after the route.
remove_fillers

# hold margin of an end
proc end_hold_margin {pin_name} {
  if {[string match */SI $pin_name]} {
    return $::scan_hold_margin
  }
  return $::hold_margin
}

proc pin_slack {pin_name kind} {
  set value [get_property [get_pins $pin_name] slack_$kind]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return 1e6
  }
  return $value
}

# Each end that a change touches keeps its margin, or what it had if that was less.
proc keeps {pin_name kind margin before} {
  expr {[pin_slack $pin_name $kind] >= min($margin, $before) - 0.001}
}

# Libraries' limits of slew, capacitance and fanout, over the whole design and on one net
proc limit_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc net_over_limits {net_name} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets $net_name]
  }
  return [regexp {VIOLATED} $text]
}
set violators_before [limit_violators]
puts "recover: [llength $violators_before] pins over a limit of the libraries before"

# The ends near their margins before any change, by kind and corner; after each step the
# ends that fell under their margin, or under what they had, are listed.
proc ends_under {kind corner limit} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $kind -corner $corner -slack_max $limit \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}
proc end_margin {kind pin_name} {
  if {$kind eq "max"} {
    return $::setup_margin
  }
  return [end_hold_margin $pin_name]
}
set margin_limit [expr {max($setup_margin, $hold_margin, $scan_hold_margin) + 0.1}]
set checks {max ss min ss min ff}
set ends_before [dict create]
foreach {kind corner} $checks {
  dict set ends_before $kind,$corner [ends_under $kind $corner $margin_limit]
}
proc broken_ends {} {
  set broken {}
  foreach {kind corner} $::checks {
    set before [dict get $::ends_before $kind,$corner]
    dict for {end slack} [ends_under $kind $corner $::margin_limit] {
      set was [expr {[dict exists $before $end] ? [dict get $before $end] : 1e6}]
      if {$slack < min([end_margin $kind $end], $was) - 0.001} {
        lappend broken [list $kind $corner $end $was $slack]
      }
    }
  }
  return $broken
}
proc report_broken {when} {
  set broken [broken_ends]
  puts "recover: $when: [llength $broken] ends under their margin or worse than before"
  foreach entry [lrange $broken 0 19] {
    lassign $entry kind corner end was slack
    puts [format "recover:   %s %s %s %.1f ps, was %.1f" $kind $corner $end $slack $was]
  }
  return $broken
}

# A cell that drives a net that case analysis holds constant (the scan enable's tree)
# keeps its place and flavour: this session gives such a net no slew, while sign-off holds it to
# the slew limit (run 11Z1: a buffer of that tree taken out left 100 scan
# enable pins at 421 ps).
proc held_constant {inst} {
  foreach pin [get_pins -quiet -of_objects [get_cells [list [$inst getName]]] -filter "direction == output"] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      return 1
    }
  }
  return 0
}

# A buffer comes out by odb: its loads go to its input net. What is kept allows it to be
# put back exactly, with its own name, place, nets and group: a buffer in a strip that
# came back without its strip's group was taken out of the strip by the legalizer, 32.6
# um away, and its end missed setup by 84 ps (release 1.2, run 12E).
proc take_out_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set group [$inst getGroup]
  set group_name [expr {$group eq "NULL" ? "" : [$group getName]}]
  lassign [$inst getLocation] x y
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
      $iterm connect $input
    }
  }
  set record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
    [$input getName] [$output getName] $loads $group_name]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $record
}
proc put_back_buffer {record} {
  lassign $record name master_name x y orient input_name output_name loads group_name
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  if {$group_name ne ""} {
    [$::block findGroup $group_name] addInst $inst
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block $output_name]
  [$inst findITerm A] connect [$::block findNet $input_name]
  [$inst findITerm Y] connect $output
  foreach load $loads {
    lassign $load load_name mterm_name
    set iterm [[$::block findInst $load_name] findITerm $mterm_name]
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
}

# Places that the routing can't take more changes in: the congestion markers that the
# global route stage left in the database, widened by 5 um, on a 5 um grid. MERGED2's
# short, and the four markers that a first run of this stage could not mend, all lay at
# (437-439, 10-11) um, in the corner of the engine port's strip by u_tile_5, where 857 of
# the 1,025 markers of run Z1 lie; routing a change there moves untouched nets around it.
set crowded [dict create]
set grid [expr {5 * $dbu}]
foreach category [$block getMarkerCategories] {
  if {[$category getName] ne "Global route"} {
    continue
  }
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      set box [$marker getBBox]
      for {set x [expr {[$box xMin] / $grid - 1}]} {$x <= [$box xMax] / $grid + 1} {incr x} {
        for {set y [expr {[$box yMin] / $grid - 1}]} {$y <= [$box yMax] / $grid + 1} {incr y} {
          dict set crowded $x,$y 1
        }
      }
    }
  }
}
puts "recover: [dict size $crowded] squares of 5 um near congestion markers of the global route"
proc in_crowd {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] x y
      if {[dict exists $::crowded [expr {$x / $::grid}],[expr {$y / $::grid}]]} {
        return 1
      }
    }
  }
  return 0
}

# Nets whose wires go: the input nets of the buffers that came out. Within a step a net
# changes once: a second change on a net that is timed on estimates already was misread
# (a buffer then drove 103 fF at a slew of 686 ps).
set touched_nets [dict create]

# names without the escapes that the database keeps before brackets
proc plain {name} {
  string map {\\ ""} $name
}

# An end is a register's pin or an output port (a port looked up as a pin names nothing,
# and stopped the stage in run 13D).
proc end_object {end} {
  set object [get_pins -quiet $end]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $end]
  }
  return $object
}

# the nets on the worst path to an end
proc path_nets {kind corner end} {
  set nets {}
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to [end_object $end] -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  foreach point [get_property $path points] {
    foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}
# Changes that the whole design, timed again, does not take: every change on the worst
# path to an end that broke its margin, and on a net over a limit, is undone, the last
# first. After the route the cells that come back, and their nets, are noted for
# placement and routing.
set changes {}
set after_route 0
set reroute [dict create]
set new_cells {}
proc note_reroute {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set ::reroute [$net getName] 1
  }
}
proc undo_changes {when} {
  set undone 0
  for {set round 0} {$round < 5} {incr round} {
    set nets [dict create]
    foreach entry [broken_ends] {
      lassign $entry kind corner end
      foreach net [path_nets $kind $corner $end] {
        dict set nets [plain $net] 1
      }
    }
    foreach pin_name [limit_violators] {
      if {[lsearch -exact $::violators_before $pin_name] >= 0} {
        continue
      }
      foreach net [get_nets -quiet -of_objects [get_pins $pin_name]] {
        dict set nets [plain [get_full_name $net]] 1
      }
    }
    if {[dict size $nets] == 0} {
      break
    }
    set kept {}
    set round_undone 0
    foreach change [lreverse $::changes] {
      lassign $change record driver_name driver_master change_nets
      set hit 0
      foreach net_name [concat [list [lindex $record 5]] $change_nets] {
        if {[dict exists $nets [plain $net_name]]} {
          set hit 1
        }
      }
      if {!$hit} {
        lappend kept $change
        continue
      }
      if {$driver_name ne ""} {
        set driver [$::block findInst $driver_name]
        if {[[$driver getMaster] getName] ne $driver_master} {
          replace_cell $driver_name $driver_master
          if {$::after_route} {
            foreach iterm [$driver getITerms] {
              note_reroute [$iterm getNet]
            }
            lappend ::new_cells $driver
          }
        }
      }
      put_back_buffer $record
      dict unset ::touched_nets [lindex $record 5]
      if {$::after_route} {
        set inst [$::block findInst [lindex $record 0]]
        note_reroute [[$inst findITerm A] getNet]
        note_reroute [[$inst findITerm Y] getNet]
        lappend ::new_cells $inst
      }
      puts $::log "put back $when: [lindex $record 0]"
      incr round_undone
    }
    set ::changes [lreverse $kept]
    incr undone $round_undone
    if {$round_undone == 0} {
      break
    }
  }
  puts "recover: $undone changes put back $when, after timing the whole design again"
}

# a. Hold buffers that no end needs. The hold buffers went in on estimated wires, before
# routing, and many ends now keep more hold slack than their margin. A buffer comes out
# where, at both corners, every end behind it keeps its margin without the buffer's delay.
# Neither a port's own net nor a kept cell is touched. Setup through the buffer's driver,
# which takes its loads, must keep the setup margin; the libraries' limits are checked
# on that net too.
proc hold_buffer_delay {path name} {
  set in ""
  set out ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    if {$pin_name eq "$name/A"} {
      set in [get_property $point arrival]
    } elseif {$pin_name eq "$name/Y"} {
      set out [get_property $point arrival]
    }
  }
  if {$in eq "" || $out eq ""} {
    return ""
  }
  return [expr {$out - $in}]
}

# a buffer that may come out: no port's own net, no kept cell
proc hold_buffer_free {inst} {
  if {[$inst isDoNotTouch] || [held_constant $inst]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    return 0
  }
  if {[llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0 || [$output isDoNotTouch]
      || [$input isDoNotTouch] || [$input getFirstOutput] eq "NULL"} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      return 0
    }
  }
  return [expr {![in_crowd $inst]}]
}

# The ends behind a hold buffer that could come near their margin without it, at one
# corner, and whether the buffer's delay leaves them all above it. An end behind it whose
# path comes out slower than the others counts with the largest delay.
proc hold_ends {name corner} {
  set worst [lindex [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/Y] \
    -group_path_count 1] 0]
  if {$worst eq ""} {
    return ""
  }
  set delay [hold_buffer_delay $worst $name]
  if {$delay eq ""} {
    return ""
  }
  set limit [expr {max($::hold_margin, $::scan_hold_margin) + 2 * $delay + 5.0}]
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/Y] \
                  -slack_max $limit -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set path_delay [hold_buffer_delay $path $name]
    if {$path_delay eq ""} {
      set path_delay $delay
    }
    if {[get_property $path slack] - max($delay, $path_delay) < [end_hold_margin $end]} {
      return ""
    }
    lappend ends $end
  }
  return [list ok $ends]
}
proc end_slack {end kind corner} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to [end_object $end] -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

set hold_out 0
set hold_back 0
global_route -start_incremental
set hold_names {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]} [$inst getName]]} {
    lappend hold_names [$inst getName]
  }
}
foreach name [lsort -dictionary $hold_names] {
  set inst [$block findInst $name]
  if {![hold_buffer_free $inst]} {
    continue
  }
  if {[dict exists $touched_nets [[[$inst findITerm A] getNet] getName]]
      || [dict exists $touched_nets [[[$inst findITerm Y] getNet] getName]]} {
    continue
  }
  set ends [dict create]
  set ok 1
  foreach corner {ss ff} {
    set found [hold_ends $name $corner]
    if {$found eq ""} {
      set ok 0
      break
    }
    dict set ends $corner [lindex $found 1]
  }
  if {!$ok} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
  set driver_before [pin_slack $driver_pin max]
  set record [take_out_buffer $inst]

  # the ends again, timed without the buffer, and setup and limits at its driver
  foreach corner {ss ff} {
    foreach end [dict get $ends $corner] {
      if {[end_slack $end min $corner] < [end_hold_margin $end]} {
        set ok 0
        break
      }
    }
  }
  if {$ok} {
    set ok [expr {[keeps $driver_pin max $setup_margin $driver_before] && ![net_over_limits [lindex $record 5]]}]
  }
  if {$ok} {
    dict set touched_nets [lindex $record 5] 1
    lappend changes [list $record "" "" {}]
    puts $log "hold buffer out: $name ([lindex $record 1]), loads to [lindex $record 5]"
    incr hold_out
  } else {
    put_back_buffer $record
    incr hold_back
  }
}
puts "recover: $hold_out hold buffers taken out, $hold_back put back after timing without them"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
undo_changes "after the hold buffers"
report_counts "after the hold buffers"
report_broken "after the hold buffers"

# b. Setup-repair buffers that their driver can replace. The placement's repair buffered
# many nets whose slack is now far above the margin. A buffer comes out where its driver,
# as it is or up to two sizes larger in its own flavour, takes the loads with every path
# through it keeping the setup margin, the ends behind it their hold margin, and its net
# within the libraries' limits. Otherwise the buffer and the driver's size are put back.
# Only buffers of a local tree come out, whose driver and loads lie within 20 um (half
# the box's perimeter): a buffer on a longer net is a repeater, and taking it out moves a
# long wire. On run Z1, 4,280 removals without that bound, most on nets over 50 um, left
# the incremental global route 1,286 tracks over capacity on 1,097 gcell edges.
set repair_span 20.0
sta::make_equiv_cells [get_libs *]
proc dont_use {master_name} {
  foreach pattern $::env(TOP_REPAIR_DONT_USE) {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}
proc larger_sizes {master_name} {
  if {![regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
    return {}
  }
  set own [lindex [get_lib_cells */$master_name] 0]
  set area [get_property $own area]
  set sizes {}
  foreach cell [sta::find_equiv_cells $own] {
    set name [get_name $cell]
    if {![string match *_ASAP7_75t_$flavour $name] || [dont_use $name]} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area} {
      lappend sizes [list $cell_area $name]
    }
  }
  return [lmap entry [lrange [lsort -real -index 0 $sizes] 0 1] {lindex $entry 1}]
}
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# half the perimeter of the box around the pins that the driver would drive, in um
proc merged_span {inst} {
  set xs {}
  set ys {}
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}

proc repair_buffer_free {inst} {
  if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]] || [held_constant $inst]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "SIGNAL"} {
    return 0
  }
  if {[llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0
      || [$input isDoNotTouch] || [$output isDoNotTouch]} {
    return 0
  }
  set driver [$input getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set driver_inst [$driver getInst]
  if {[$driver_inst isDoNotTouch] || [[$driver_inst getMaster] isBlock]
      || [regexp {^clk} [$driver_inst getName]]} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getInst] isDoNotTouch] || [[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return [expr {[merged_span $inst] <= $::repair_span && ![in_crowd $inst]}]
}

set repair_out 0
set repair_sized 0
set repair_sized_cells [dict create]
set repair_names {}
foreach inst [$block getInsts] {
  if {[regexp {^(rebuffer|split)[0-9]} [$inst getName]]} {
    lappend repair_names [$inst getName]
  }
}
foreach name [lsort -dictionary $repair_names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![repair_buffer_free $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set driver_inst [[$input getFirstOutput] getInst]
  if {[dict exists $touched_nets [$input getName]] || [dict exists $touched_nets [[[$inst findITerm Y] getNet] getName]]
      || [dict exists $repair_sized_cells [$driver_inst getName]]} {
    continue
  }
  set skip 0
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $touched_nets [[$iterm getNet] getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set driver_name [$driver_inst getName]
  set driver_master [[$driver_inst getMaster] getName]
  set driver_pins [signal_pins $driver_inst]
  set before [dict create]
  foreach pin_name $driver_pins {
    dict set before $pin_name [list [pin_slack $pin_name max] [pin_slack $pin_name min]]
  }
  set record [take_out_buffer $inst]
  set accepted ""
  foreach master_name [concat [list $driver_master] [larger_sizes $driver_master]] {
    if {$master_name ne [[$driver_inst getMaster] getName]} {
      replace_cell $driver_name $master_name
    }
    set ok 1
    foreach pin_name $driver_pins {
      lassign [dict get $before $pin_name] setup_before hold_before
      if {![keeps $pin_name max $::setup_margin $setup_before] || ![keeps $pin_name min $::hold_margin $hold_before]} {
        set ok 0
        break
      }
    }
    if {$ok} {
      foreach iterm [$driver_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [net_over_limits [$net getName]]} {
          set ok 0
          break
        }
      }
    }
    if {$ok} {
      set accepted $master_name
      break
    }
  }
  if {$accepted eq ""} {
    if {[[$driver_inst getMaster] getName] ne $driver_master} {
      replace_cell $driver_name $driver_master
    }
    put_back_buffer $record
    continue
  }
  incr repair_out
  dict set touched_nets [lindex $record 5] 1
  set driver_nets {}
  if {$accepted ne $driver_master} {
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend driver_nets [[$iterm getNet] getName]
      }
    }
  }
  lappend changes [list $record $driver_name $driver_master $driver_nets]
  if {$accepted ne $driver_master} {
    incr repair_sized
    dict set repair_sized_cells $driver_name 1
    puts $log "repair buffer out: $name ([lindex $record 1]), driver $driver_name $driver_master -> $accepted"
  } else {
    puts $log "repair buffer out: $name ([lindex $record 1]), driver $driver_name as it is"
  }
}
puts "recover: $repair_out setup-repair buffers taken out, $repair_sized of their drivers sized up"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
undo_changes "after the repair buffers"
report_counts "after the repair buffers"
report_broken "after the repair buffers"

# d. The changed nets routed again: their old wires go, the incremental global route
# lays new guides, and the detailed route runs without a time limit, so that the layout
# does not depend on the machine. Markers are counted afresh and mended; a marker left
# after the mending stops the stage here, before extraction (a short in run MERGED2,
# left by a reroute that went straight on to extraction, stopped it there with RCX-0577).
# A cell that took another size, or came back, is placed legally again, the other cells
# held where they are.
proc legalize {insts} {
  if {[llength $insts] == 0} {
    return
  }
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc mend_markers {reports route_args} {
  set markers [router_markers $reports/check.rpt]
  if {$markers > 0} {
    puts "recover: $markers router markers after the check, mending them"
    finish_route
    set markers [router_markers $reports/check.rpt]
  }
  for {set pass 1} {$pass <= 3 && $markers > 0} {incr pass} {
    puts "recover: $markers router markers after the check, pass $pass again"
    detailed_route -output_drc $reports/drc_pass_$pass.rpt {*}$route_args -verbose 1
    set before $markers
    set markers [router_markers $reports/check.rpt]
    if {$markers >= $before} {
      break
    }
  }
  if {$markers > 0} {
    error "recover: $markers router markers left after mending (see $reports/check.rpt)"
  }
  puts "recover: 0 router markers"
}

# the nets' old wires go, then global and detailed route, markers, and the new wires
# extracted and timed at both corners
proc route_again {nets reports name} {
  foreach net_name [lsort [dict keys $nets]] {
    set net [$::block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "recover: [dict size $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/${name}_drc.rpt {*}$::route_args -verbose 1
  mend_markers $reports $::route_args
  extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
  write_spef $reports/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $reports/$name.spef
  }
  puts "recover: after the route ($name), extracted"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

set route_args {-bottom_routing_layer M2 -top_routing_layer M7}
set sized_cells {}
foreach change $changes {
  lassign $change record driver_name driver_master driver_nets
  if {$driver_name eq ""} {
    continue
  }
  set driver [$block findInst $driver_name]
  if {[[$driver getMaster] getName] ne $driver_master} {
    lappend sized_cells $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
legalize $sized_cells

# The power grid's missing rail vias (rail_vias.tcl): the stacks go in now, and the signal
# nets beside them are routed again with the changed nets.
source [file dirname [info script]]/rail_vias.tcl
foreach net_name [add_rail_vias $block] {
  dict set touched_nets $net_name 1
}
route_again $touched_nets $reports rerouted

# The scan paths into and out of the spare flops. The spare flops have a clock tree of
# their own (clock_tree.tcl), spread over the whole top, whose arrival this stage's
# extraction reads a few ps apart from sign-off's: on the path from spare_19_flop_a/QN
# to the next flop's scan input this stage read 8.5 ps of hold at FF where sign-off read
# 3.0 ps (run 13B). So each scan input that a spare flop feeds, through buffers and
# inverters, and each spare flop's own scan input keep the hold bar (4.0 ps) plus that
# gap, rounded up, and a hold cell goes in front of one that does not, twice at most.
set spare_hold_margin 10.0
proc spare_scan_ends {} {
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_*" [$inst getName]] || ![string match "SDF*" [[$inst getMaster] getName]]} {
      continue
    }
    lappend ends "[$inst getName]/SI"
    set front [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach net $front {
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[string match "SDF*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend ends "[$load getName]/SI"
          } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lappend next [[$load findITerm Y] getNet]
          }
        }
      }
      set front $next
    }
  }
  lsort -unique $ends
}
set spare_ends [spare_scan_ends]
puts "recover: [llength $spare_ends] scan inputs into and out of the spare flops"
set spare_hold_cells 0
for {set round 1} {$round <= 2} {incr round} {
  set short {}
  foreach pin_name $spare_ends {
    set slack [pin_slack $pin_name min]
    if {$slack < $spare_hold_margin} {
      lappend short $pin_name $slack
    }
  }
  if {[llength $short] == 0} {
    break
  }
  global_route -start_incremental
  set reroute [dict create]
  set new_cells {}
  foreach {pin_name slack} $short {
    set buffer [insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [list [get_pins $pin_name]] \
      -buffer_name hold -net_name hold_net]
    set inst [$block findInst [get_full_name $buffer]]
    lappend new_cells $inst
    note_reroute [[$inst findITerm A] getNet]
    note_reroute [[$inst findITerm Y] getNet]
    puts $log "hold buffer added: [$inst getName] in front of $pin_name ($slack ps, spare margin)"
    incr spare_hold_cells
  }
  legalize $new_cells
  route_again $reroute $reports rerouted_spare_$round
}
puts "recover: $spare_hold_cells hold buffers added in front of the spare flops' scan paths"

# Ends that the new wires left under their margin, or worse than they were: the changes on
# their paths are undone, and an end still under its hold margin gets a hold buffer in
# front of its pin. Those cells are placed and their nets routed again, twice at most.
set after_route 1
set added 0
# setup slack in ps that an end needs beyond its margin to take a hold cell after the route:
# more than the hold cell's delay at SS (one such cell cost an end 80 ps, run 11H)
set ::hold_cell_setup_room 100
for {set round 1} {$round <= 2} {incr round} {
  if {[llength [report_broken "after route $round"]] == 0} {
    break
  }
  global_route -start_incremental
  set reroute [dict create]
  set new_cells {}
  undo_changes "after route $round"
  foreach entry [broken_ends] {
    lassign $entry kind corner end was slack
    if {$kind ne "min"} {
      continue
    }
    set pin [get_pins $end]
    # a hold cell only where the end's setup keeps its margin past the cell's delay at SS
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack eq "" || $setup_slack < $setup_margin + $::hold_cell_setup_room} {
      puts $log "no hold buffer in front of $end ($slack ps at $corner): setup slack $setup_slack ps"
      continue
    }
    set buffer [insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [list $pin] -buffer_name hold \
      -net_name hold_net]
    set inst [$block findInst [get_full_name $buffer]]
    lappend new_cells $inst
    note_reroute [[$inst findITerm A] getNet]
    note_reroute [[$inst findITerm Y] getNet]
    puts $log "hold buffer added: [$inst getName] in front of $end ($slack ps at $corner)"
    incr added
  }
  if {[llength $new_cells] == 0 && [dict size $reroute] == 0} {
    global_route -end_incremental
    break
  }
  legalize $new_cells
  route_again $reroute $reports rerouted_$round
}
puts "recover: $added hold buffers added after the route"

# Fill now, so that the swaps below are timed on the wires and fill that the stage saves:
# the extraction after fill read an end 0.2 ps later than the one before it (a test run
# on release 1.0's layout).
place_fillers
mend_markers $reports $route_args
extract_parasitics -ext_model_file $env(TOP_PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/filled.spef
foreach corner {ss ff} {
  read_spef -corner $corner $reports/filled.spef
}
puts "recover: after fill, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_broken "after fill"

# c. SLVT cells back to LVT where every path through them keeps the setup margin, timed on
# the new wires; a cell of one flavour has the same outline and pins in the other, so no
# wire changes. The swaps go in rounds by the slack through the cell, largest first.
# Where a round leaves an end under its margin, or worse than it was, the swapped cells
# on its worst paths and the other loads of their nets (whose input capacitance changes
# the delay of the path's drivers) go back. The port buffers may change flavour, not
# size. A driver that the swap leaves over a limit of the libraries goes back too.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      lappend port_buffers $inst
    }
  }
}
proc lvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}
proc slack_through {inst} {
  set worst ""
  foreach pin_name [signal_pins $inst] {
    set value [pin_slack $pin_name max]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
set violators_before [limit_violators]
set swapped [dict create]
# Registers and cells on clock nets keep their flavour: their clock pins load the tree,
# whose arrivals pick the register that the port budgets count from.
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK")} {
      return 1
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [list [$inst getName]]]] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}
set candidates {}
foreach inst [$block getInsts] {
  set twin [lvt_twin [[$inst getMaster] getName]]
  if {$twin eq "" || [$inst isDoNotTouch] || [on_clock $inst] || [held_constant $inst]} {
    continue
  }
  set slack [slack_through $inst]
  if {$slack ne "" && $slack >= $setup_margin} {
    lappend candidates [list $slack [$inst getName]]
  }
}
set refused 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry slack name
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  replace_cell $name [lvt_twin $master_name]
  set after [slack_through $inst]
  if {$after ne "" && $after < $setup_margin} {
    replace_cell $name $master_name
    incr refused
    continue
  }
  dict set swapped $name $master_name
}
puts "recover: [dict size $swapped] of [llength $candidates] SLVT cells to LVT one by one, $refused kept"

# ends that the swaps together left under their margin take back the swaps on their paths
set back 0
for {set pass 0} {$pass < 30} {incr pass} {
  set names {}
  foreach entry [broken_ends] {
    lassign $entry kind corner end
    foreach path [find_timing_paths -path_delay $kind -corner $corner -to [end_object $end] -group_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        lappend names [get_full_name [get_property $pin instance]]
        foreach net [get_nets -quiet -of_objects $pin] {
          foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend names [get_full_name [get_property $load instance]]
          }
        }
      }
    }
  }
  set pass_back 0
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $swapped [$inst getName]]} {
      replace_cell [$inst getName] [dict get $swapped [$inst getName]]
      dict unset swapped [$inst getName]
      incr pass_back
    }
  }
  incr back $pass_back
  if {$pass_back == 0} {
    break
  }
}
puts "recover: $back swaps taken back for ends under their margin"
set limit_back 0
foreach pin_name [limit_violators] {
  if {[lsearch -exact $violators_before $pin_name] >= 0} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_property $driver instance]]]
    if {$inst ne "NULL" && [dict exists $swapped [$inst getName]]} {
      replace_cell [$inst getName] [dict get $swapped [$inst getName]]
      dict unset swapped [$inst getName]
      incr limit_back
    }
  }
}
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
dict for {name master_name} $swapped {
  puts $log "to LVT: $name ($master_name)"
}
puts "recover: [dict size $swapped] SLVT cells now LVT, $limit_back taken back for the libraries' limits,\
  [llength [limit_violators]] pins over a limit"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_counts "after the SLVT swap"
report_broken "after the SLVT swap"

# The spare mix is LVT. The clock tree stage's SLVT repair may size a spare flop to SLVT
# (run 12X: spare_42_flop_b as SDFHx4_ASAP7_75t_SL, on the scan links alone, since its
# data input is tied), and the swap above keeps it where a scan link would lose its
# margin. Spare flops go back to the LVT cell of their size here, whatever the margin:
# only their scan links run through them, at the shift clock's 10 ns.
set spare_lvt 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match "spare_*" [$inst getName]] && [string match "SDFH*_ASAP7_75t_SL" $master_name]} {
    set lvt [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master_name]
    replace_cell [$inst getName] $lvt
    puts $log "spare flop to LVT: [$inst getName] ($master_name to $lvt)"
    incr spare_lvt
  }
}
puts "recover: $spare_lvt spare flops back to LVT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
close $log

# The database, netlist and parasitics. end_route_stage finds the rows full and no
# marker, since the swaps changed no wire.
end_route_stage $reports final
if {[read_marker_count $reports/markers.txt] > 0} {
  error "recover: router markers left in the saved database"
}
report_counts "after the recovery"
report_broken "after the recovery"
puts "recover: [llength [limit_violators]] pins over a limit of the libraries after the recovery"
