# Classes of the cells that the layout stages of pfe_top add, by the names that the stages
# give them and by the stage DEF in which each cell first appears. Sourced by the reports
# on added cells and on the causes of setup repair.

# cell names and masters of each earlier stage, from its DEF
proc stage_components {path} {
  set channel [open $path]
  set found [dict create]
  set inside 0
  set expected -1
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS (\d+) ;} $line -> expected]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict set found $name $master
    }
  }
  close $channel
  if {!$inside} {
    error "added cells: $path has no COMPONENTS section"
  }
  if {[dict size $found] != $expected} {
    error "added cells: $path lists $expected components, [dict size $found] read"
  }
  return $found
}

# Stages in order from TOP_STAGE_DEFS (name=DEF ...), then TOP_STAGE_NAME, the stage of
# the database in hand; the first stage's cells are the synthesized ones.
proc read_stages {} {
  set ::stage_names {}
  set ::stage_masters [dict create]
  foreach entry $::env(TOP_STAGE_DEFS) {
    lassign [split $entry =] stage path
    lappend ::stage_names $stage
    dict set ::stage_masters $stage [stage_components $path]
  }
  set ::this_stage $::env(TOP_STAGE_NAME)
  lappend ::stage_names $::this_stage
  set ::synthesized_stage [lindex $::stage_names 0]
}

# classes by the names that the stages give their cells
set name_classes {
  {^clkbuf_|^clkload|^clock_}            "clock tree"
  {^hold[0-9]}                           "hold buffers"
  {^(rebuffer|split|clone|gate_clone)[0-9]} "setup repair, buffers and clones"
  {^remap[0-9]}                          "setup repair, restructured logic"
  {^(load_slew|max_length|max_cap|fanout|wire)[0-9]} "slew, capacitance and wire length"
  {^(input|output)[0-9]}                 "port buffers"
  {^eco_}                                "ECO limit buffers"
  {^spare_[0-9]+_}                       "spare cells"
}
proc name_class {name} {
  foreach {pattern class} $::name_classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return ""
}

proc flavour {master_name} {
  if {[string match *_ASAP7_75t_SL $master_name]} {
    return SLVT
  } elseif {[string match *_ASAP7_75t_L $master_name]} {
    return LVT
  } elseif {[string match *_ASAP7_75t_R $master_name]} {
    return RVT
  }
  return ""
}

# the first stage that holds a cell, and the first stage from which it stays SLVT
proc origin {name} {
  foreach stage [lrange $::stage_names 0 end-1] {
    if {[dict exists $::stage_masters $stage $name]} {
      return $stage
    }
  }
  return $::this_stage
}
proc slvt_since {name master_name} {
  set since $::this_stage
  foreach stage [lreverse [lrange $::stage_names 0 end-1]] {
    if {![dict exists $::stage_masters $stage $name] || [flavour [dict get $::stage_masters $stage $name]] ne "SLVT"} {
      break
    }
    set since $stage
  }
  return $since
}

# Every cell of the block but taps, fill, tiles and SRAMs, as a list of
# {inst name master class stage flavour}; also counts the synthesized flops swapped to
# scan flops (::swapped) and the other synthesized cells resized (::resized).
proc classify_cells {block} {
  set cells {}
  set unclassified {}
  set ::swapped 0
  set ::resized 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
      continue
    }
    set name [$inst getName]
    set stage [origin $name]
    if {$stage eq $::synthesized_stage} {
      set class "synthesized"
      set first_master [dict get $::stage_masters $stage $name]
      if {[string match DFF* $first_master] && [string match SDF* $master_name]} {
        incr ::swapped
      } elseif {$first_master ne $master_name} {
        incr ::resized
      }
    } elseif {[regexp {^TIE(HI|LO)} $master_name] && ![string match spare_* $name]} {
      # repair gives a tie cell the name of the pin it held
      set class "tie cells"
    } else {
      set class [name_class $name]
      if {$class eq ""} {
        lappend unclassified "$name ($master_name, from $stage)"
        continue
      }
    }
    set kind [flavour $master_name]
    if {$kind eq ""} {
      error "added cells: $name of $master_name has no known threshold flavour"
    }
    lappend cells [list $inst $name $master_name $class $stage $kind]
  }
  if {[llength $unclassified]} {
    error "added cells: [llength $unclassified] cells of no known class, such as [join [lrange $unclassified 0 4] {, }]"
  }
  return $cells
}
