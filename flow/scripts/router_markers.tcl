# The router's markers: counted from the report of its own check (detailed_route
# -check_only -output_drc), and judged against the pending list. A report that is missing
# or holds a line of another form fails, so that a change of its format is not read as
# no markers.

proc count_router_markers {report} {
  if {![file exists $report]} {
    error "router markers: no report $report"
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers 0
  foreach line $lines {
    if {[regexp {^violation type:} $line]} {
      incr markers
    } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs:|bbox = )} $line]} {
      error "router markers: line not understood in $report: $line"
    }
  }
  return $markers
}

# the count that the route stage wrote for the reports
proc read_marker_count {file} {
  if {![file exists $file]} {
    error "router markers: no count $file"
  }
  set channel [open $file]
  set count [string trim [read $channel]]
  close $channel
  if {![string is integer -strict $count] || $count < 0} {
    error "router markers: $file holds no count"
  }
  return $count
}

# Fails on any marker unless the pending file holds the key; an empty key is never pending.
proc judge_router_markers {count pending key} {
  set line "router markers $count"
  puts $line
  if {$count > 0} {
    if {$key ne "" && [listed_as_pending $pending $key]} {
      puts "router markers listed as $key in the pending list"
    } else {
      error "$count router markers"
    }
  }
  return $line
}
