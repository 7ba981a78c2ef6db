# Setup and hold summary over the loaded corners, the worst paths into a file, and the
# constraint checks. Fails where check_setup finds anything (an unconstrained endpoint,
# an unclocked register, a loop, a port without delay), or on a worst setup or hold
# slack under its goal (in ps) unless its key is listed in the pending file. Without a
# hold goal hold is only reported.

proc listed_as_pending {pending key} {
  if {![file exists $pending]} {
    return 0
  }
  set file [open $pending]
  set rows [split [read $file] "\n"]
  close $file
  foreach row $rows {
    if {[lindex $row 0] eq $key} {
      return 1
    }
  }
  return 0
}

proc report_timing_summary {goal paths_file pending key {hold_goal ""} {hold_key ""}} {
  utl::teeStringBegin
  with_output_to_variable printed { check_setup -verbose }
  set setup_check "[utl::teeStringEnd]$printed"
  set open_ends 0
  regexp {There (is|are) (\d+) unconstrained endpoints?} $setup_check -> - open_ends

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set failing [sta::endpoint_violation_count max]
  if {![string is double -strict $setup] || abs($setup) > 1e6} {
    error "timing summary: no timed path"
  }

  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
  set out [open $paths_file w]
  puts $out $text
  close $out

  set line [format "setup worst %.1f ps, total %.1f ps, %d failing ends; hold worst %.1f ps; %d unconstrained ends" \
    $setup $tns $failing $hold $open_ends]
  puts $line

  if {[string trim $setup_check] ne ""} {
    puts $setup_check
    error "check_setup is not clean"
  }
  if {$setup < $goal} {
    if {[listed_as_pending $pending $key]} {
      puts "setup slack [format %.1f $setup] ps misses $goal ps, listed as $key in the pending list"
    } else {
      error "setup slack [format %.1f $setup] ps misses $goal ps"
    }
  }
  if {$hold_goal ne "" && $hold < $hold_goal} {
    if {[listed_as_pending $pending $hold_key]} {
      puts "hold slack [format %.1f $hold] ps misses $hold_goal ps, listed as $hold_key in the pending list"
    } else {
      error "hold slack [format %.1f $hold] ps misses $hold_goal ps"
    }
  }
  return $line
}

# Worst port slacks, in ps, for the comparison of a session with the level's sign-off:
# paths from the data inputs (setup and hold) and paths to the outputs. Each kind is a
# list {slack startpoint endpoint}, or empty where no path is timed.
proc port_slack_kinds {} {
  return {input_setup input_hold output_setup output_hold}
}

proc worst_port_slacks {} {
  set found {}
  foreach {kind side ends} [list input_setup max from input_hold min from output_setup max to output_hold min to] {
    set ports [expr {$ends eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
    set worst {}
    foreach path [find_timing_paths -$ends $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    dict set found $kind $worst
  }
  return $found
}

# The same figures from a sign-off run: its endpoint slacks of MODE and CORNER (ss, tt,
# ff), after a check that the run judged the layout of DEF, whose content must be among
# the inputs of its report.
proc signoff_port_slacks {folder def mode corner} {
  set report $folder/report.json
  if {![file exists $report]} {
    error "no sign-off report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set current [lindex [exec sha256sum $def] 0]
  if {![regexp "\": \"$current\"" $text]} {
    error "$report judged another layout than $def (sha256 [string range $current 0 7]): run the sign-off first"
  }

  set facts $folder/timing/$mode/[string toupper $corner]/sta.tsv
  if {![file exists $facts]} {
    error "no sign-off timing of $mode at $corner ($facts)"
  }
  set worst {}
  foreach kind [port_slack_kinds] {
    dict set worst $kind {}
  }
  set file [open $facts]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields - side role at_port slack end start
    if {![string is double -strict $slack]} {
      error "cannot read '$line' in $facts"
    }
    set slack [expr {$slack * 1000.0}]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set kinds {}
    if {$at_port eq "1"} {
      lappend kinds output_$check
    }
    if {$start ne "" && [string first / $start] < 0} {
      lappend kinds input_$check
    }
    foreach kind $kinds {
      set now [dict get $worst $kind]
      if {$now eq "" || $slack < [lindex $now 0]} {
        dict set worst $kind [list $slack $start $end]
      }
    }
  }
  close $file
  return $worst
}

# One line for one kind: both figures, their difference and PASS or FAIL against the
# tolerance in ps.
proc compare_port_slack {kind here there tolerance} {
  set describe {{figure} {
    if {$figure eq ""} {
      return "none"
    }
    lassign $figure slack start end
    return [format "%.2f ps (%s to %s)" $slack $start $end]
  }}
  set line "$kind: here [apply $describe $here], sign-off [apply $describe $there]"
  if {$here eq "" && $there eq ""} {
    return "$line: PASS"
  }
  if {$here eq "" || $there eq ""} {
    return "$line: FAIL, timed on one side only"
  }
  set difference [expr {[lindex $here 0] - [lindex $there 0]}]
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  return [format "%s, difference %+.2f ps: %s" $line $difference $verdict]
}
