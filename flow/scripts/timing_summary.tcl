# Setup and hold summary at the loaded corner, the worst paths into a file, and the
# constraint checks. Fails where check_setup finds anything (an unconstrained endpoint,
# an unclocked register, a loop, a port without delay), or on a worst setup slack under
# the goal (in ps) unless the key is listed in the pending file.

proc report_timing_summary {goal paths_file pending key} {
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

  set line [format "setup worst %.1f ps, total %.1f ps, %d failing ends; hold worst %.1f ps (ideal clocks); %d unconstrained ends" \
    $setup $tns $failing $hold $open_ends]
  puts $line

  if {[string trim $setup_check] ne ""} {
    puts $setup_check
    error "check_setup is not clean"
  }
  if {$setup < $goal} {
    set listed 0
    if {[file exists $pending]} {
      set file [open $pending]
      foreach row [split [read $file] "\n"] {
        if {[lindex $row 0] eq $key} {
          set listed 1
        }
      }
      close $file
    }
    if {$listed} {
      puts "setup slack [format %.1f $setup] ps misses $goal ps, listed as $key in the pending list"
    } else {
      error "setup slack [format %.1f $setup] ps misses $goal ps"
    }
  }
  return $line
}
