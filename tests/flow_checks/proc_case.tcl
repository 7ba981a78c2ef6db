# One case of the checks that judge figures read from files: the router's markers and
# the clock arrival across the levels.
# Environment: CHECKS_CASES, CHECKS_OUT, CHECKS_CASE, CHECKS_FLOW

foreach script {timing_summary router_markers clock_levels} {
  source $env(CHECKS_FLOW)/scripts/$script.tcl
}
set cases $env(CHECKS_CASES)
set out $env(CHECKS_OUT)/$env(CHECKS_CASE)
file mkdir $out

proc write_file {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
  return $name
}

# tile register means, top flops and SRAMs of the routed top at SS, in ps
set tiles {522.8 520.2 515.7 511.0 512.8 515.7 520.2 522.9}

switch $env(CHECKS_CASE) {
  markers_good {
    judge_router_markers [count_router_markers [write_file $out/check.rpt ""]] $out/pending pfe_test_route_markers
  }
  markers_found {
    judge_router_markers [count_router_markers $cases/router_markers.rpt] $out/pending pfe_test_route_markers
  }
  markers_pending {
    write_file $out/pending "pfe_test_route_markers   listed by the test\n"
    judge_router_markers [count_router_markers $cases/router_markers.rpt] $out/pending pfe_test_route_markers
  }
  markers_unparsed {
    judge_router_markers [count_router_markers $cases/router_markers_unparsed.rpt] $out/pending pfe_test_route_markers
  }
  markers_missing {
    judge_router_markers [count_router_markers $out/check.rpt] $out/pending pfe_test_route_markers
  }
  marker_count_good {
    judge_router_markers [read_marker_count [write_file $out/markers.txt "0\n"]] $out/pending pfe_test_route_markers
  }
  marker_count_unparsed {
    judge_router_markers [read_marker_count [write_file $out/markers.txt "\n"]] $out/pending pfe_test_route_markers
  }
  clock_levels_good {
    check_clock_levels $tiles 521.9 507.7 37
  }
  clock_levels_sram {
    check_clock_levels $tiles 521.9 450.0 37
  }
  clock_levels_tiles {
    check_clock_levels [lreplace $tiles 3 3 470.0] 521.9 507.7 37
  }
  clock_levels_no_tile {
    check_clock_levels {} 521.9 507.7 37
  }
  clock_levels_unparsed {
    check_clock_levels $tiles "" 507.7 37
  }
  default {
    error "no case $env(CHECKS_CASE)"
  }
}
puts "case $env(CHECKS_CASE): the check passed"
