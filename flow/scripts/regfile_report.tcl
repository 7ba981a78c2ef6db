# The register file's placed region and its worst setup slack per port class. Each class
# is a set of register-to-register paths named by where they start and end. Fails where a
# class has no path, or where its worst slack is under the goal (in ps) and the pending
# file does not hold the key. The goal, pending file and key default to the stage's
# settings of the tile's reports (FLOW_SLACK_GOAL, FLOW_PENDING, FLOW_STAGE).

proc register_pins {pattern pin} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    error "register file report: no cell matches $pattern"
  }
  get_pins -of_objects $cells -filter "lib_pin_name == $pin"
}

proc class_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "register file report: no path from [get_full_name [lindex $from 0]] to [get_full_name [lindex $to 0]]"
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "register file report: the path from [get_full_name [lindex $from 0]] is not timed"
  }
  return $slack
}

proc report_register_file {{goal ""} {pending ""} {key ""}} {
  if {$goal eq "" && [info exists ::env(FLOW_SLACK_GOAL)]} {
    set goal $::env(FLOW_SLACK_GOAL)
    if {[info exists ::env(FLOW_PENDING)] && [info exists ::env(FLOW_STAGE)]} {
      set pending $::env(FLOW_PENDING)
      set key pfe_tile_$::env(FLOW_STAGE)_regfile
    }
  }
  if {![string is double -strict $goal]} {
    error "register file report: no slack goal"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # placed region of the register file's cells
  set xs {}
  set ys {}
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match "u_regfile.*" [$inst getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "register file report: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  if {!$count} {
    error "register file report: no cell of u_regfile"
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]
  set lines {}
  lappend lines [format "register file: %d cells, %.1f um2, placed in x %.1f to %.1f um, y %.1f to %.1f um (%.0f%% of the core)" \
    $count $area $x0 $x1 $y0 $y1 [expr {100.0 * ($x1 - $x0) * ($y1 - $y0) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

  # entry registers
  set record_clock [register_pins {u_regfile.g_entry*.bead*} CLK]
  set position_clock [register_pins {u_regfile.g_entry*.bead*} CLK]
  set index_clock [register_pins {u_regfile.g_entry*.index*} CLK]
  set valid_clock [register_pins {u_regfile.g_entry*.valid*} CLK]
  set force_clock [register_pins {u_regfile.g_entry*.accumulator*} CLK]
  set record_data [concat [register_pins {u_regfile.g_entry*.bead*} D] \
    [register_pins {u_regfile.g_entry*.index*} D] [register_pins {u_regfile.g_entry*.valid*} D]]
  set force_data [register_pins {u_regfile.g_entry*.accumulator*} D]

  # match: entry record to the match stage
  set match [class_slack [concat $position_clock $index_clock $valid_clock] [register_pins {u_match_stage.*} D]]
  # operand: entry record to the force pipelines' first stage
  set operand [class_slack $record_clock [register_pins {g_pipe*.u_force_pipe.s1_*} D]]
  # accumulate: pipeline results and the accumulators into the accumulators
  set accumulate [class_slack [concat [register_pins {g_pipe*.u_force_pipe.out_*} CLK] $force_clock] $force_data]
  # load: chain stage into the entry records
  set load [class_slack [register_pins {u_chain_stage.*} CLK] $record_data]
  # unload: accumulators and records to the return port
  set unload [class_slack [concat $force_clock $index_clock $valid_clock] [register_pins {u_return_port.*} D]]

  lappend lines [format "register file worst setup slack (ps): match %.1f, operand %.1f, accumulate %.1f, load %.1f, unload %.1f" \
    $match $operand $accumulate $load $unload]
  foreach line $lines {
    puts $line
  }

  set misses {}
  foreach class {match operand accumulate load unload} {
    set slack [set $class]
    if {$slack < $goal} {
      lappend misses [format "%s %.1f ps" $class $slack]
    }
  }
  if {[llength $misses]} {
    set miss "register file slack under $goal ps: [join $misses {, }]"
    if {$key ne "" && [listed_as_pending $pending $key]} {
      puts "$miss, listed as $key in the pending list"
    } else {
      error $miss
    }
  }
  join $lines "\n"
}
