# Constraints that ship with a level's views. The committed constraints count the port
# budgets from the mean clock arrival at the level's registers through a procedure of the
# sign-off installation, which an integrator does not have. Here the reference is resolved
# into figures.
#
# In a timing session (openroad, whose timer is sign-off's) the script measures, at the
# corner of the loaded Liberty, the mean clock arrival at the level's flops, macros left
# out, picks the flop nearest it as the reference register, as that procedure does, and
# writes its early and late arrival to SHIP_FIGURES. Environment: SHIP_LEFS (technology LEF first),
# SHIP_LIBS, SHIP_NETLIST, SHIP_TOP, SHIP_SPEF, SHIP_SDC, SHIP_CORNER, SHIP_FIGURES.
#
# Under tclsh it writes SHIP_SDC_OUT from the committed SHIP_SDC_IN and the figures of
# every corner (SHIP_FIGURES, a list of files), naming the layout in SHIP_LAYOUT. Each
# set_input_delay and set_output_delay that counts from the procedure's reference gets the
# clock alone and its value moved by the arrival: added for inputs, subtracted for
# outputs, the late arrival for -max and the early one for -min. That is how sign-off's
# timer reads a reference register, so the slacks stay those of the committed constraints.

proc measure_arrivals {} {
  foreach lef $::env(SHIP_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SHIP_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(SHIP_NETLIST)
  link_design $::env(SHIP_TOP)
  read_spef $::env(SHIP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SHIP_SDC)
  set_propagated_clock [all_clocks]
  if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    error "ship_sdc: the session's time unit is not 1 ps"
  }

  set out [open $::env(SHIP_FIGURES) w]
  puts $out "corner $::env(SHIP_CORNER)"
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell_name [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
      set master [[ord::get_db] findMaster $cell_name]
      if {$master ne "NULL" && [$master isBlock]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "ship_sdc: [get_full_name $pin] has no arrival of $clock"
      }
      lappend arrivals [list [get_full_name $pin] $early $late]
    }
    if {[llength $arrivals] == 0} {
      error "ship_sdc: $clock reaches no flop"
    }

    # the mean of the arrivals midway between early and late, and the flop nearest it
    set sum 0.0
    foreach arrival $arrivals {
      lassign $arrival pin early late
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set nearest {}
    foreach arrival [lsort -index 0 $arrivals] {
      lassign $arrival pin early late
      set offset [expr {abs(($early + $late) / 2.0 - $mean)}]
      if {$nearest eq "" || $offset < [lindex $nearest 0]} {
        set nearest [list $offset $pin $early $late]
      }
    }
    lassign $nearest offset pin early late
    puts $out [format "clock %s registers %d mean %.3f reference %s early %.3f late %.3f" $clock \
      [llength $arrivals] $mean $pin $early $late]
  }
  close $out
  puts "ship_sdc: measured $::env(SHIP_CORNER) into $::env(SHIP_FIGURES)"
}

proc read_figures {files} {
  set figures {}
  foreach name $files {
    set file [open $name]
    set corner ""
    foreach line [split [read $file] "\n"] {
      if {[regexp {^corner (\S+)$} $line -> corner]} {
        continue
      }
      if {[regexp {^clock (\S+) registers (\d+) mean (\S+) reference (\S+) early (\S+) late (\S+)$} $line \
            -> clock count mean pin early late]} {
        if {$corner eq ""} {
          error "ship_sdc: $name gives a clock before its corner"
        }
        dict set figures $corner $clock [list $count $mean $early $late $pin]
      } elseif {[string trim $line] ne ""} {
        error "ship_sdc: cannot read '$line' in $name"
      }
    }
    close $file
    if {$corner eq "" || ![dict exists $figures $corner]} {
      error "ship_sdc: $name holds no figures"
    }
  }
  return $figures
}

# the comment and the table of figures that stand where the procedure was sourced
proc arrival_block {figures layout} {
  set lines {}
  lappend lines "# The reference of the port budgets, resolved into figures in ps, measured on"
  lappend lines "# $layout,"
  lappend lines "# with its extracted parasitics and the macros by their Liberty views, one corner a session."
  lappend lines "# At each corner the mean clock arrival (midway between early and late) is taken over"
  lappend lines "# this level's flops, SRAMs and hardened blocks left out, and the flop nearest that mean"
  lappend lines "# is the reference register; its early and late arrival are the figures. The clock tree"
  lappend lines "# is the same in both modes."
  lappend lines "#"
  lappend lines "# The delays are figures rather than a -reference_pin to that register, since timers read"
  lappend lines "# a reference register differently: OpenSTA, which sign-off uses, takes its late arrival"
  lappend lines "# for -max and its early one for -min, while the layout tool's timer took the early"
  lappend lines "# arrival and a common-path credit for output -max, 37 ps apart at the top. The figures"
  lappend lines "# follow OpenSTA's reading, so any timer gives sign-off's slacks with them."
  lappend lines "#"
  lappend lines "#   corner  clock     flops   mean      early     late      reference register"
  dict for {corner clocks} $figures {
    dict for {clock values} $clocks {
      lassign $values count mean early late pin
      lappend lines [format "#   %-6s  %-8s  %5d  %8.3f  %8.3f  %8.3f  %s" $corner $clock $count $mean $early $late $pin]
    }
  }
  lappend lines "#"
  lappend lines "# Set pfe_corner to one of [join [dict keys $figures] {, }] before reading this file."
  lappend lines "set arrival_by_corner {"
  dict for {corner clocks} $figures {
    set pairs {}
    dict for {clock values} $clocks {
      lassign $values count mean early late pin
      lappend pairs "$clock,early $early $clock,late $late"
    }
    lappend lines "  $corner {[join $pairs { }]}"
  }
  lappend lines "}"
  lappend lines "if {!\[info exists pfe_corner\] || !\[dict exists \$arrival_by_corner \[string tolower \$pfe_corner\]\]} {"
  lappend lines "  error \"set pfe_corner to one of \[join \[dict keys \$arrival_by_corner\] {, }\] before reading this file\""
  lappend lines "}"
  lappend lines "array set arrival \[dict get \$arrival_by_corner \[string tolower \$pfe_corner\]\]"
  return $lines
}

proc write_shipped {} {
  set source $::env(SHIP_SDC_IN)
  set figures [read_figures $::env(SHIP_FIGURES)]
  set clocks_measured [lsort -unique [concat {*}[lmap {corner clocks} $figures {dict keys $clocks}]]]
  dict for {corner clocks} $figures {
    if {[lsort [dict keys $clocks]] ne $clocks_measured} {
      error "ship_sdc: corner $corner lacks figures of some of $clocks_measured"
    }
  }

  set file [open $source]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file

  set out_lines [list \
    "# Generated by flow/scripts/ship_sdc.tcl from $source and the clock arrivals measured" \
    "# on the final layout; edit those, not this file."]
  set reference {}
  set placed 0
  set resolved 0
  foreach line $lines {
    if {[regexp {^\s*source\s+\S*signoff\S*sdc\.tcl\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
      if {$clock ni $clocks_measured} {
        error "ship_sdc: no figures for $clock, which $source counts from"
      }
      dict set reference $name $clock
      if {!$placed} {
        lappend out_lines {*}[arrival_block $figures $::env(SHIP_LAYOUT)]
        set placed 1
      }
      continue
    }
    if {[regexp {^(\s*)(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
          -> indent command direction name side value rest]} {
      if {![dict exists $reference $name]} {
        error "ship_sdc: '$line' counts from \$$name, which is no reference of the procedure"
      }
      set clock [dict get $reference $name]
      set edge [expr {$side eq "max" ? "late" : "early"}]
      set sign [expr {$direction eq "input" ? "+" : "-"}]
      lappend out_lines "$indent$command -clock $clock -$side \[expr {$value $sign \$arrival($clock,$edge)}\] $rest"
      incr resolved
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
      error "ship_sdc: cannot resolve '$line'"
    }
    foreach name [dict keys $reference] {
      if {[string first "\$$name" $line] >= 0} {
        error "ship_sdc: '$line' uses the reference \$$name in a form that is not resolved"
      }
    }
    lappend out_lines $line
  }
  if {$resolved == 0} {
    error "ship_sdc: $source has no port delay that counts from the procedure's reference"
  }

  set out [open $::env(SHIP_SDC_OUT) w]
  puts $out [join $out_lines "\n"]
  close $out
  puts "ship_sdc: $::env(SHIP_SDC_OUT): $resolved port delays against [join $clocks_measured {, }] at [join [dict keys $figures] {, }]"
}

if {[info commands read_liberty] ne ""} {
  measure_arrivals
} else {
  write_shipped
}
