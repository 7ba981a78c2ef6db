# Setup repair of pfe_top by net: each setup-repair cell on the synthesized net that it
# serves, with the net's routed wire by layer, its sinks and their regions, and its
# setup slack before and after repair. repair_cause.py turns the table into the report.

source [file dirname [info script]]/../pfe_top/read.tcl
source [file dirname [info script]]/cell_classes.tcl

read_stages
set cells [classify_cells $block]

set setup_classes {"setup repair, buffers and clones" "setup repair, restructured logic"}
# buffers that repair puts into a net's tree, and which the walks pass through
set tree_classes {"setup repair, buffers and clones" "slew, capacitance and wire length" "port buffers" "hold buffers"}

set class_of [dict create]
set has_tree 0
foreach cell $cells {
  lassign $cell inst name master_name class stage kind
  dict set class_of $name $class
  if {$class eq "clock tree"} {
    set has_tree 1
  }
}

# Timing as sign-off sees the layout: propagated clocks once the tree is built; before
# that, ideal clocks as the placer saw them.
set ::clock_tree_built $has_tree
read_sdc $env(TOP_SDC)
if {$has_tree} {
  set_propagated_clock [all_clocks]
}

proc cell_class {inst} {
  set name [$inst getName]
  if {[dict exists $::class_of $name]} {
    return [dict get $::class_of $name]
  }
  return ""
}

proc is_buffer_master {master} {
  regexp {^(BUF|HB)} [$master getName]
}

proc passes {inst} {
  expr {[cell_class $inst] in $::tree_classes && [is_buffer_master [$inst getMaster]]}
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  return $net
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [signal_net $iterm]
    }
  }
  return ""
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [signal_net $iterm]
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Upstream from a net through repair buffers to the first driver that is not one: the
# synthesized net and its driver (an instance pin, or an input port).
proc root_of {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list $net ""]
    }
    set inst [$driver getInst]
    if {![passes $inst]} {
      return [list $net $driver]
    }
    set upstream [buffer_input $inst]
    if {$upstream eq ""} {
      error "repair cause: buffer [$inst getName] has no input net"
    }
    set net $upstream
  }
  error "repair cause: no driver found upstream of [$net getName]"
}

# A restructured cell serves the net that its cone of restructured cells drives.
proc restructured_net {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [buffer_output $inst]
    if {$net eq ""} {
      error "repair cause: restructured cell [$inst getName] drives no signal net"
    }
    set next ""
    set inside 1
    if {[llength [$net getBTerms]]} {
      set inside 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[cell_class [$iterm getInst]] eq "setup repair, restructured logic"} {
        set next [$iterm getInst]
      } else {
        set inside 0
      }
    }
    if {!$inside || $next eq ""} {
      return $net
    }
    set inst $next
  }
  error "repair cause: restructured cone at [$inst getName] does not end"
}

# A clone serves the net of the gate it copies: the gate of the same function whose
# inputs come from the same synthesized nets.
proc function_of {master_name} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name "" base
  return $base
}
proc input_signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [signal_net $iterm]
      set root [expr {$net eq "" ? "-" : [[lindex [root_of $net] 0] getName]}]
      lappend pins "[[$iterm getMTerm] getName]=$root"
    }
  }
  return "[function_of [[$inst getMaster] getName]] [lsort $pins]"
}
set clone_originals [dict create]
proc clone_net {inst} {
  if {![dict size $::clone_originals]} {
    foreach cell $::cells {
      set candidate [lindex $cell 0]
      if {[lindex $cell 3] ni $::setup_classes && ![passes $candidate] && [buffer_output $candidate] ne ""} {
        dict set ::clone_originals [input_signature $candidate] $candidate
      }
    }
  }
  set signature [input_signature $inst]
  if {![dict exists $::clone_originals $signature]} {
    error "repair cause: no gate found that clone [$inst getName] copies ($signature)"
  }
  return [buffer_output [dict get $::clone_originals $signature]]
}

# every setup-repair cell on its synthesized net
set net_cells [dict create]
set net_restructured [dict create]
set setup_count 0
foreach cell $cells {
  lassign $cell inst name master_name class stage kind
  if {$class ni $setup_classes} {
    continue
  }
  incr setup_count
  if {$class eq "setup repair, restructured logic"} {
    set key [[restructured_net $inst] getName]
    dict lappend net_restructured $key $name
    continue
  } elseif {[is_buffer_master [$inst getMaster]]} {
    set input [buffer_input $inst]
    if {$input eq ""} {
      error "repair cause: buffer $name has no input net"
    }
    set key [[lindex [root_of $input] 0] getName]
  } else {
    set key [[lindex [root_of [clone_net $inst]] 0] getName]
  }
  dict lappend net_cells $key $name
}
set keys [lsort -unique [concat [dict keys $net_cells] [dict keys $net_restructured]]]
puts "repair cause: $setup_count setup-repair cells on [llength $keys] nets"

# names of regions: tiles, SRAMs, the strips' regions, ports by edge, and logic by its
# module, which an unnamed gate takes from the first named instance that it drives
set die [$block getDieArea]
proc port_region {bterm} {
  set box [$bterm getBBox]
  set die $::die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
    [expr {[$die xMax] - $x}] east [expr {$x - [$die xMin]}] west]
  set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  regsub {[\[_].*$} [$bterm getName] "" group
  return "$group ports ($edge)"
}

proc module_of_name {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> module]} {
    return $module
  }
  return ""
}

set inferred [dict create]
proc logic_module {inst} {
  set name [$inst getName]
  set module [module_of_name $name]
  if {$module ne ""} {
    return $module
  }
  if {[dict exists $::inferred $name]} {
    return [dict get $::inferred $name]
  }
  set seen [dict create $name 1]
  set front [list $inst]
  set found ""
  for {set depth 0} {$depth < 12 && $found eq "" && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach out [$cell getITerms] {
        if {![$out isOutputSignal] || [signal_net $out] eq ""} {
          continue
        }
        set net [signal_net $out]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set sink [$iterm getInst]
          set sink_name [$sink getName]
          if {[dict exists $seen $sink_name]} {
            continue
          }
          dict set seen $sink_name 1
          set sink_module [module_of_name $sink_name]
          if {$sink_module eq "" && [[$sink getMaster] isBlock]} {
            set sink_module $sink_name
          }
          if {$sink_module ne ""} {
            set found $sink_module
            break
          }
          lappend next $sink
        }
        if {$found ne ""} {
          break
        }
        if {$found eq "" && [llength [$net getBTerms]]} {
          set found [port_region [lindex [$net getBTerms] 0]]
        }
      }
      if {$found ne ""} {
        break
      }
    }
    set front $next
  }
  if {$found eq ""} {
    set found "unnamed"
  }
  dict set ::inferred $name $found
  return $found
}

proc inst_region {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    if {[string match fakeram* [$master getName]]} {
      return "[module_of_name $name] SRAMs"
    }
    return $name
  }
  if {[$inst getGroup] ne "NULL"} {
    return [[$inst getGroup] getName]
  }
  return "[logic_module $inst] logic"
}

proc point_of_iterm {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}
proc point_of_bterm {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# input capacitance of a sink pin, from its Liberty
proc pin_capacitance {iterm} {
  set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
  if {$port eq ""} {
    error "repair cause: [iterm_name $iterm] has no Liberty pin"
  }
  get_property $port capacitance
}

# Drive of a net's driver: the drive resistance of its Liberty pin (output slew over load,
# kohm) and the least among the LVT sizes of the same cell, which sizing may choose. Tiles
# and SRAMs keep theirs; an input port has the driving cell that the constraints give.
proc pin_drive {iterm} {
  set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
  set resistance [get_property $port drive_resistance]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [list $resistance $resistance [$master getName]]
  }
  set best $resistance
  set best_cell [$master getName]
  set family [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [$master getName] ""]
  foreach cell [get_lib_cells -quiet "*/${family}x*_ASAP7_75t_L"] {
    set name [get_property $cell name]
    if {[regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $name ""] ne $family || [regexp {x1p|xp} $name]} {
      continue
    }
    set other [get_lib_pins -quiet "*/$name/[[$iterm getMTerm] getName]"]
    if {[llength $other]} {
      set value [get_property [lindex $other 0] drive_resistance]
      if {$value < $best} {
        set best $value
        set best_cell $name
      }
    }
  }
  return [list $resistance $best $best_cell]
}
set driving_cell ""
foreach line [split [read [set channel [open $env(TOP_SDC)]]] "\n"] {
  regexp {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)} $line -> driving_cell driving_pin
}
close $channel
proc port_drive {} {
  if {$::driving_cell eq ""} {
    error "repair cause: the constraints give input ports no driving cell"
  }
  set resistance [get_property [lindex [get_lib_pins "*/$::driving_cell/$::driving_pin"] 0] drive_resistance]
  return [list $resistance $resistance $::driving_cell]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# wire of one net by routing layer, in um, from the routed database
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_by_layer {net lengths_name} {
  upvar $lengths_name lengths
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} {
      continue
    }
    set dx [$::shape getDX]
    set dy [$::shape getDY]
    set length [expr {double(max($dx, $dy) - min($dx, $dy)) / $::dbu}]
    set layer [[$::shape getTechLayer] getName]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  return 1
}

# the repaired tree of each net: its nets, the buffers in it and its sinks
set records {}
set routed_nets 0
set tree_nets_total 0
foreach key $keys {
  set net [$block findNet $key]
  lassign [root_of $net] root driver
  if {$root ne $net} {
    error "repair cause: net $key is not the root of its tree"
  }
  if {$driver eq ""} {
    if {![llength [$net getBTerms]]} {
      error "repair cause: net $key has no driver"
    }
    set bterm [lindex [$net getBTerms] 0]
    set driver_name [$bterm getName]
    set driver_master port
    set driver_class port
    set driver_region [port_region $bterm]
    lassign [port_drive] driver_resistance driver_best_resistance driver_best
    lassign [point_of_bterm $bterm] driver_x driver_y
  } else {
    set driver_inst [$driver getInst]
    set driver_name [iterm_name $driver]
    set driver_master [[$driver_inst getMaster] getName]
    set driver_class [cell_class $driver_inst]
    if {$driver_class eq ""} {
      set driver_class [expr {[[$driver_inst getMaster] isBlock] ? "macro" : "other"}]
    }
    set driver_region [inst_region $driver_inst]
    lassign [pin_drive $driver] driver_resistance driver_best_resistance driver_best
    lassign [point_of_iterm $driver] driver_x driver_y
  }

  set lengths [dict create]
  set buffers [dict create]
  set sinks {}
  set tree_count 0
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach tree_net $front {
      incr tree_count
      incr routed_nets [wire_by_layer $tree_net lengths]
      foreach iterm [$tree_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[passes $inst]} {
          dict incr buffers [cell_class $inst]
          set out [buffer_output $inst]
          if {$out ne ""} {
            lappend next $out
          }
          continue
        }
        lassign [point_of_iterm $iterm] x y
        set limit_pin ""
        if {[[$inst getMaster] isBlock]} {
          set limit_pin "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
        }
        lappend sinks [list [iterm_name $iterm] $x $y [inst_region $inst] $limit_pin $iterm [pin_capacitance $iterm]]
      }
      if {$tree_net ne $net || $driver ne ""} {
        foreach bterm [$tree_net getBTerms] {
          lassign [point_of_bterm $bterm] x y
          lappend sinks [list [$bterm getName] $x $y [port_region $bterm] "" port 0.0]
        }
      }
    }
    set front $next
  }
  incr tree_nets_total $tree_count
  set repair {}
  if {[dict exists $net_cells $key]} {
    set repair [dict get $net_cells $key]
  }
  set restructured {}
  if {[dict exists $net_restructured $key]} {
    set restructured [dict get $net_restructured $key]
  }
  lappend records [dict create key $key driver $driver_name driver_object $driver \
    driver_master $driver_master driver_class $driver_class driver_region $driver_region \
    driver_x $driver_x driver_y $driver_y lengths $lengths buffers $buffers sinks $sinks \
    driver_resistance $driver_resistance driver_best_resistance $driver_best_resistance driver_best $driver_best \
    tree_nets $tree_count repair $repair restructured $restructured]
}
puts "repair cause: $tree_nets_total nets in the repaired trees, $routed_nets of them with routed wire"

# check: the walks found every setup-repair buffer in some tree
set in_trees 0
foreach record $records {
  if {[dict exists [dict get $record buffers] "setup repair, buffers and clones"]} {
    incr in_trees [dict get [dict get $record buffers] "setup repair, buffers and clones"]
  }
}
set assigned_buffers 0
dict for {key names} $net_cells {
  incr assigned_buffers [llength $names]
}
if {$in_trees != $assigned_buffers} {
  error "repair cause: $assigned_buffers setup-repair buffers assigned to nets, $in_trees found in their trees"
}

# slack at a driver and the worst slew at the sinks, as the timer gives them now
proc driver_pin {record} {
  if {[dict get $record driver_object] eq ""} {
    return [get_ports [list [dict get $record driver]]]
  }
  return [sta::db_to_sta_pin [dict get $record driver_object]]
}
proc slack_at {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return ""
  }
  return [format %.1f $slack]
}
proc worst_sink_slew {record} {
  set worst ""
  foreach sink [dict get $record sinks] {
    lassign $sink name x y region limit_pin object capacitance
    set pin [expr {$object eq "port" ? [get_ports [list $name]] : [sta::db_to_sta_pin $object]}]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && ($worst eq "" || $slew > $worst)} {
      set worst $slew
    }
  }
  expr {$worst eq "" ? "" : [format %.1f $worst]}
}
proc time_records {field} {
  set timed {}
  foreach record $::records {
    dict set record $field [slack_at [driver_pin $record]]
    dict set record ${field}_slew [worst_sink_slew $record]
    lappend timed $record
  }
  set ::records $timed
}

# with repair: extracted parasitics where given, then placement estimates
set extracted ""
if {[info exists env(TOP_SPEF)] && $env(TOP_SPEF) ne ""} {
  read_spef $env(TOP_SPEF)
  set extracted [file tail $env(TOP_SPEF)]
  time_records slack_extracted
  puts "repair cause: with repair, on $extracted"
  report_worst_slack -max -digits 1
}
estimate_parasitics -placement
time_records slack_estimated
puts "repair cause: with repair, on placement estimates"
report_worst_slack -max -digits 1

# Without repair. The port buffers are dont_touch, which stops removal of the repair
# buffers that load them; in this session only, they are released.
foreach cell $cells {
  lassign $cell inst name master_name class stage kind
  if {$class eq "port buffers"} {
    $inst setDoNotTouch 0
  }
}

# Slack before repair, net by net: the net's own setup-repair buffers removed by name
# (an empty list would remove every buffer, the clock tree's too), the timing read at its
# driver, and the removal taken back through the database's journal. The other nets keep
# their repair, so the slack is what this net's repair gives its paths. Restructured cells
# stay, as no command takes them back.
set timed {}
set trials 0
foreach record $records {
  set names [dict get $record repair]
  if {[llength $names]} {
    odb::dbDatabase_beginEco $block
    remove_buffers [get_cells $names]
    foreach name $names {
      if {[$block findInst $name] ne "NULL"} {
        error "repair cause: remove_buffers kept $name on net [dict get $record key]"
      }
    }
    dict set record slack_before [slack_at [driver_pin $record]]
    dict set record slack_before_slew [worst_sink_slew $record]

    # and with the driver at its best LVT size in place of the repair
    set driver [dict get $record driver_object]
    if {$driver ne "" && [dict get $record driver_best] ne [dict get $record driver_master]} {
      set instance [get_cells [list [[$driver getInst] getName]]]
      if {![replace_cell $instance [lindex [get_lib_cells "*/[dict get $record driver_best]"] 0]]} {
        error "repair cause: [dict get $record driver] could not take [dict get $record driver_best]"
      }
      dict set record slack_sized [slack_at [driver_pin $record]]
      dict set record slack_sized_slew [worst_sink_slew $record]
    } else {
      dict set record slack_sized [dict get $record slack_before]
      dict set record slack_sized_slew [dict get $record slack_before_slew]
    }
    odb::dbDatabase_endEco $block
    odb::dbDatabase_undoEco $block
    incr trials
    if {$trials % 500 == 0} {
      puts "repair cause: $trials nets timed without their repair"
    }
  } else {
    foreach field {slack_before slack_sized} {
      dict set record $field [dict get $record slack_estimated]
      dict set record ${field}_slew [dict get $record slack_estimated_slew]
    }
  }
  lappend timed $record
}
set records $timed
puts "repair cause: slack before repair timed on $trials nets, one net's repair removed at a time"

# all setup-repair buffers removed at once, for the whole layout's figure
set removable {}
foreach cell $cells {
  lassign $cell inst name master_name class stage kind
  if {$class eq "setup repair, buffers and clones" && [is_buffer_master [$inst getMaster]]} {
    lappend removable $name
  }
}
if {[llength $removable]} {
  remove_buffers [get_cells $removable]
}
foreach name $removable {
  if {[$block findInst $name] ne "NULL"} {
    error "repair cause: remove_buffers kept $name"
  }
}
estimate_parasitics -placement
time_records slack_all_removed
puts "repair cause: [llength $removable] setup-repair buffers removed together; on placement estimates"
report_worst_slack -max -digits 1
report_tns -digits 1

# one line a net; lists are space-separated, each sink as name@x,y@region@macro_pin@capacitance,
# spaces in a region written as ~
file mkdir [file dirname $env(TOP_CAUSE_TABLE)]
set table [open $env(TOP_CAUSE_TABLE) w]
puts $table "# [file tail $env(TOP_INPUT)] stage=$env(TOP_STAGE_NAME) extracted=$extracted clock_tree=$has_tree setup_cells=$setup_count removed=[llength $removable]"
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
puts $table [join [concat {net driver driver_master driver_class driver_region driver_x driver_y tree_nets} \
  [lmap layer $layers {string cat wire_ $layer}] \
  {port_buffers slew_buffers hold_buffers repair_buffers restructured driver_resistance driver_best_resistance driver_best \
   slack_extracted slack_extracted_slew \
   slack_estimated slack_estimated_slew slack_before slack_before_slew slack_sized slack_sized_slew \
   slack_all_removed slack_all_removed_slew \
   repair_cells restructured_cells sinks}] "\t"]
foreach record $records {
  set line [list [dict get $record key] [dict get $record driver] [dict get $record driver_master] \
    [dict get $record driver_class] [dict get $record driver_region] \
    [format %.3f [expr {double([dict get $record driver_x]) / $dbu}]] \
    [format %.3f [expr {double([dict get $record driver_y]) / $dbu}]] [dict get $record tree_nets]]
  foreach layer $layers {
    set length 0.0
    if {[dict exists $record lengths $layer]} {
      set length [dict get $record lengths $layer]
    }
    lappend line [format %.2f $length]
  }
  foreach class {"port buffers" "slew, capacitance and wire length" "hold buffers" "setup repair, buffers and clones"} {
    lappend line [expr {[dict exists $record buffers $class] ? [dict get $record buffers $class] : 0}]
  }
  lappend line [llength [dict get $record restructured]]
  lappend line [format %.4f [dict get $record driver_resistance]] [format %.4f [dict get $record driver_best_resistance]] \
    [dict get $record driver_best]
  foreach field {slack_extracted slack_extracted_slew slack_estimated slack_estimated_slew slack_before slack_before_slew \
    slack_sized slack_sized_slew slack_all_removed slack_all_removed_slew} {
    lappend line [expr {[dict exists $record $field] ? [dict get $record $field] : ""}]
  }
  lappend line [join [dict get $record repair] " "] [join [dict get $record restructured] " "]
  set sink_fields {}
  foreach sink [dict get $record sinks] {
    lassign $sink name x y region limit_pin object capacitance
    lappend sink_fields [join [list $name [format %.3f,%.3f [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      [string map {" " ~} $region] $limit_pin [format %.3f $capacitance]] @]
  }
  lappend line [join $sink_fields " "]
  puts $table [join $line "\t"]
}
close $table
puts "repair cause: [llength $records] nets written to $env(TOP_CAUSE_TABLE)"
