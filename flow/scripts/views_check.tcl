# Read-back of a level's hand-off views in a fresh timing session, as an integrator reads
# them: the netlist, the parasitics, the Liberty of one corner (the kit's cells, the SRAMs
# and, at the top, the tiles' models) and the shipped constraints of one mode. Fails on
# an error while loading, an unannotated net, a finding of check_setup (an unconstrained
# endpoint among them), a constraint whose object query matches nothing, or a worst port
# slack more than 1 ps from that of the level's sign-off at the same mode and corner.
# Environment: CHECK_TOP, CHECK_LIBS, CHECK_NETLIST, CHECK_SPEF, CHECK_SDC, CHECK_MODE,
# CHECK_CORNER (ss, tt, ff), CHECK_SIGNOFF (the sign-off folder), CHECK_DEF (the final DEF,
# whose content the sign-off report must list among its inputs), CHECK_REPORT (the summary).

source [file dirname [info script]]/timing_summary.tcl

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "views check: FAIL, $text"
}

set top $env(CHECK_TOP)
set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)

# views
if {[catch {
  foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $env(CHECK_NETLIST)
  link_design $top
  read_spef $env(CHECK_SPEF)
} message]} {
  fail "the views do not load: $message"
}

# Object queries that match nothing, recorded while the constraints are read. The timer's
# warnings read the calling line as a list, so the call is built with linsert.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::views_check_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [linsert $args 0 ::views_check_QUERY]]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set pfe_corner $corner
if {[catch {read_sdc $env(CHECK_SDC)} message]} {
  fail "the constraints do not load: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::views_check_$query ::$query
}
foreach query $unmatched {
  fail "a constraint matches nothing: $query"
}
if {[llength $failures] > 0} {
  exit 1
}
set_propagated_clock [all_clocks]

set summary {}
lappend summary "views check of $top, mode $mode, corner $corner"
lappend summary "views: $env(CHECK_NETLIST), $env(CHECK_SPEF), $env(CHECK_SDC)"

# Every net with a driver and a load annotated. Unused outputs of adder cells keep a net
# of their own in the netlist, with no load and no wire; a driver whose loads are only
# partly annotated fails.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read report_parasitic_annotation"
} else {
  set section ""
  set unloaded 0
  set missing {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
      set loads 0
      if {$net ne ""} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      }
      if {$loads == 0} {
        incr unloaded
      } else {
        lappend missing $driver
      }
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] loaded nets without parasitics, for example [lindex $missing 0]"
  }
  if {$partial > 0} {
    fail "$partial nets whose parasitics miss some of their loads"
  }
  lappend summary "parasitics: $unannotated drivers unannotated, $unloaded of them without a load; $partial partly annotated"
}

# Constraints complete: check_setup finds nothing, but for inputs that have no input
# delay and endpoints that no clock reaches where a path delay bounds them (the reset
# pins into their synchronizers). Each of those must then have a timed path.
with_output_to_variable setup_check { check_setup -verbose }
set section ""
set bounded {}
set unbounded {}
foreach line [split $setup_check "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line]} {
    set section from
  } elseif {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
    set section to
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $section ne ""} {
    set object [expr {$section eq "from" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {$object eq "" && $section eq "to"} {
      set object [get_ports -quiet $name]
    }
    set timed 0
    if {$object ne ""} {
      foreach path [find_timing_paths -$section $object -path_delay max] {
        if {[string is double -strict [get_property $path slack]] && abs([get_property $path slack]) < 1e6} {
          set timed 1
        }
      }
    }
    if {$timed} {
      lappend bounded $name
    } else {
      lappend unbounded $name
    }
  } elseif {[string trim $line] ne ""} {
    set section ""
    lappend unbounded $line
  }
}
if {[llength $unbounded] > 0} {
  fail "check_setup is not clean: [join [lrange $unbounded 0 4] {, }]"
  lappend summary "check_setup:" [string trim $setup_check]
} else {
  lappend summary "check_setup: clean[expr {[llength $bounded] ? ", but for [join $bounded {, }], bounded by a path delay only" : ""}]"
}

# worst port slacks, here and at sign-off
set here [worst_port_slacks]
if {[catch {signoff_port_slacks $env(CHECK_SIGNOFF) $env(CHECK_DEF) $mode $corner} reference]} {
  fail "no sign-off figures to compare with: $reference"
  lappend summary "sign-off: $reference"
} else {
  foreach kind [port_slack_kinds] {
    set line [compare_port_slack $kind [dict get $here $kind] [dict get $reference $kind] 1.0]
    lappend summary $line
    if {[string match "*FAIL*" $line]} {
      fail $line
    }
  }
}

lappend summary [expr {[llength $failures] == 0 ? "views check: PASS" : "views check: FAIL"}]
set out [open $env(CHECK_REPORT) w]
puts $out [join $summary "\n"]
close $out
puts [join $summary "\n"]
if {[llength $failures] > 0} {
  exit 1
}
