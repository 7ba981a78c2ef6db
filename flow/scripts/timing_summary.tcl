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
