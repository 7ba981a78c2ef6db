# Cells that the layout stages of pfe_top add, by class and stage, with the SLVT cells
# and the hold buffers by the mode and the path that need them

source [file dirname [info script]]/../pfe_top/read.tcl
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
set output [open $env(TOP_CELL_REPORT) w]
proc say {text} {
  puts $text
  puts $::output $text
}

source [file dirname [info script]]/cell_classes.tcl
read_stages
set cells [classify_cells $block]
set swapped $::swapped
set resized $::resized

say "cells of pfe_top by class, [file tail $env(TOP_INPUT)], parasitics: $parasitics"
say "stages in order: [join $stage_names {, }]; synthesized cells are those of the $synthesized_stage stage"
say ""

# table: class against the stage that added it
set classes {"synthesized" "port buffers" "slew, capacitance and wire length" "setup repair, buffers and clones"
  "setup repair, restructured logic" "tie cells" "clock tree" "hold buffers" "ECO limit buffers" "spare cells"}
set table [dict create]
set slvt_table [dict create]
foreach cell $cells {
  lassign $cell inst name master_name class stage kind
  dict incr table "$class,$stage"
  dict incr table "$class,total"
  dict incr table "all,$stage"
  dict incr table "all,total"
  if {$kind eq "SLVT"} {
    dict incr slvt_table $class
    dict incr slvt_table all
  }
}
proc count {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}
set header [format "%-34s" class]
foreach stage $stage_names {
  append header [format " %9s" [string range $stage 0 8]]
}
append header [format " %8s %7s" total SLVT]
say $header
foreach class [concat $classes all] {
  set line [format "%-34s" $class]
  foreach stage $stage_names {
    append line [format " %9d" [count $table "$class,$stage"]]
  }
  append line [format " %8d %7d" [count $table "$class,total"] [count $slvt_table $class]]
  say $line
}
set total [count $table "all,total"]
set added [expr {$total - [count $table "synthesized,total"]}]
say ""
say [format "cells %d: synthesized %d (%d swapped to scan flops, %d resized), added %d" \
  $total [count $table "synthesized,total"] $swapped $resized $added]
say [format "SLVT %d of %d, %.1f %%" [count $slvt_table all] $total [expr {100.0 * [count $slvt_table all] / $total}]]

# SLVT cells: the stage from which each stays SLVT, and the worst setup slack through
# its output at the slow corner. A cell whose paths keep more than 30 ps would meet
# as LVT unless many of its neighbours on a path change with it.
say ""
say "SLVT cells by the stage that made them SLVT, and by setup slack through their output (ps)"
set bins {{-1e9 0} {0 10} {10 30} {30 1e9}}
set bin_names {"< 0" "0-10" "10-30" "> 30"}
set header [format "%-34s" "stage"]
foreach bin_name $bin_names {
  append header [format " %8s" $bin_name]
}
append header [format " %8s" "no path"]
say $header
set slvt_bins [dict create]
foreach cell $cells {
  lassign $cell inst name master_name class stage kind
  if {$kind ne "SLVT"} {
    continue
  }
  set since [slvt_since $name $master_name]
  set slack ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet "[get_full_name [get_cells -quiet [list $name]]]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < 1e6 && ($slack eq "" || $value < $slack)} {
          set slack $value
        }
      }
    }
  }
  if {$slack eq ""} {
    dict incr slvt_bins "$since,none"
    continue
  }
  foreach bin $bins bin_name $bin_names {
    lassign $bin low high
    if {$slack >= $low && $slack < $high} {
      dict incr slvt_bins "$since,$bin_name"
    }
  }
}
foreach stage $stage_names {
  set line [format "%-34s" $stage]
  foreach bin_name [concat $bin_names none] {
    append line [format " %8d" [count $slvt_bins "$stage,$bin_name"]]
  }
  say $line
}

# Hold buffers by the mode and the path that need them: the endpoints behind each one
# (a D pin is functional, an SI pin or a scan port shift mode, SE the scan enable) and
# the start points in front of it.
proc pin_role {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    foreach {pattern role} {scan_en* "scan_en port" scan_* "scan port" nl_* "link port" ie_* "engine port" cfg_* "register port"} {
      if {[string match $pattern $name]} {
        return $role
      }
    }
    return "other port"
  }
  set instance [get_property $pin instance]
  set cell [get_property $instance ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {$cell eq "pfe_tile"} {
    if {[string match scan_* $pin_name]} {
      return "tile scan pin"
    }
    return "tile pin"
  } elseif {[string match fakeram* $cell]} {
    return "SRAM"
  } elseif {[string match SDF* $cell]} {
    switch -- $pin_name {
      SI {return "flop SI"}
      SE {return "flop SE"}
      D {return "flop D"}
      default {return "flop"}
    }
  } elseif {[string match ICG* $cell]} {
    return "clock gate"
  }
  return "other"
}
proc mode_of {role} {
  if {$role in {"flop SI" "scan port" "tile scan pin"}} {
    return shift
  } elseif {$role in {"flop SE" "scan_en port"}} {
    return "scan enable"
  }
  return func
}

# scan_en free, as in hold repair, so that its paths to the SE pins are traced
free_scan_enable
set hold_classes [dict create]
set hold_modes [dict create]
set hold_ends [dict create]
foreach cell $cells {
  lassign $cell inst name master_name class stage kind
  if {$class ne "hold buffers"} {
    continue
  }
  set ends [get_fanout -from [get_pins [get_full_name [get_cells [list $name]]]/Y] -endpoints_only -flat]
  set starts [get_fanin -to [get_pins [get_full_name [get_cells [list $name]]]/A] -startpoints_only -flat]
  set end_roles [lsort -unique [lmap pin $ends {pin_role $pin}]]
  set start_roles [lsort -unique [lmap pin $starts {pin_role $pin}]]
  set modes [lsort -unique [lmap role $end_roles {mode_of $role}]]
  if {![llength $end_roles]} {
    set end_roles {"no endpoint"}
    set modes {none}
  }
  set path "[join $start_roles {+}] -> [join $end_roles {+}]"
  dict incr hold_classes $path
  if {![dict exists $hold_ends $path]} {
    dict set hold_ends $path {}
  }
  dict incr hold_modes "[join $modes {+}],$stage"
  dict incr hold_modes "[join $modes {+}],total"
  foreach pin $ends {
    dict set hold_ends $path [get_full_name $pin] 1
  }
}
say ""
say "hold buffers by the mode of their endpoints and the stage that added them"
set header [format "%-34s" mode]
foreach stage $stage_names {
  append header [format " %9s" [string range $stage 0 8]]
}
append header [format " %8s" total]
say $header
foreach mode [lsort -unique [lmap key [dict keys $hold_modes] {lindex [split $key ,] 0}]] {
  set line [format "%-34s" $mode]
  foreach stage [concat $stage_names total] {
    append line [format " %9d" [count $hold_modes "$mode,$stage"]]
  }
  say $line
}
say ""
say "hold buffers by path (start points -> endpoints), with the endpoints they serve"
say [format "%-52s %8s %9s %9s" path buffers endpoints "per end"]
foreach path [lsort [dict keys $hold_classes]] {
  set buffers [dict get $hold_classes $path]
  set ends [dict size [dict get $hold_ends $path]]
  say [format "%-52s %8d %9d %9.1f" $path $buffers $ends [expr {$ends ? double($buffers) / $ends : 0.0}]]
}
close $output
