# Clock arrival at the top's own registers and at the tiles' registers

# The tile's insertion at one corner, from the min_ and max_clock_tree_path tables of its
# clk pin (rising edge), read at the pin's slew. Returns {earliest latest} in ps.
proc tile_insertion {liberty slew} {
  if {![info exists ::liberty_text($liberty)]} {
    set channel [open $liberty]
    set ::liberty_text($liberty) [read $channel]
    close $channel
  }
  set text $::liberty_text($liberty)

  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "clock latency: $liberty has no pin clk"
  }
  set pin_text [string range $text $start end]
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $pin_text -> template values]} {
      error "clock latency: $liberty has no $kind table on clk"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "clock latency: $liberty has no template $template"
    }
    lappend result [interpolate [split $index ,] [split $values ,] $slew]
  }
  return $result
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    if {$x <= $x1 || $i == $last - 1} {
      set y0 [lindex $values $i]
      set y1 [lindex $values [expr {$i + 1}]]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values 0]
}

# the Liberty view of the tile among the session's libraries
proc tile_liberty {libraries} {
  foreach liberty $libraries {
    if {[string match *pfe_tile_*.lib $liberty]} {
      return $liberty
    }
  }
  error "clock latency: no Liberty view of pfe_tile among the libraries"
}

# Clock pins of the top's own registers and SRAMs on one clock, by query of the clock
# network: every register clock pin whose clock is the given one, without the tiles' and
# the clock gates'.
proc register_clock_pins {clock_name} {
  set pins {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set cell_name [get_property [get_property $pin instance] ref_name]
    if {$cell_name eq "pfe_tile" || [string match ICG* $cell_name]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_property $clocks name] eq $clock_name} {
      lappend pins $pin
    }
  }
  return $pins
}

# mean, least and largest late rising arrival over a list of pins, in ps
proc arrival_statistics {pins} {
  set sum 0.0
  set least 1e9
  set largest -1e9
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    set least [expr {min($least, $arrival)}]
    set largest [expr {max($largest, $arrival)}]
    incr count
  }
  if {$count == 0} {
    error "clock latency: no arrival on [llength $pins] pins"
  }
  list [expr {$sum / $count}] $least $largest $count
}

# Late rising arrival of the tiles' registers: the top's arrival at each clk pin plus the
# mean of the tile's earliest and latest insertion. Returns a dict by tile name.
proc tile_register_arrivals {liberty} {
  set arrivals {}
  foreach pin [get_pins */clk -filter "direction == input"] {
    set instance [get_property $pin instance]
    if {[get_property $instance ref_name] ne "pfe_tile"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    lassign [tile_insertion $liberty $slew] earliest latest
    dict set arrivals [get_property $instance full_name] \
      [list $arrival $slew $earliest $latest [expr {$arrival + ($earliest + $latest) / 2}]]
  }
  return $arrivals
}
