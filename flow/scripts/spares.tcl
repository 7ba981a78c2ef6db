# Spare cell clusters for metal-only ECOs, shared by the tile and the top

source [file dirname [info script]]/scan_stitch.tcl

# One cluster: role, master and the tie net that holds its inputs. The flops are scan
# flops, stitched into the chains, with D held low.
set ::spare_mix {
  nand2  NAND2x1_ASAP7_75t_L  hi
  nor2   NOR2x1_ASAP7_75t_L   lo
  inv_a  INVx1_ASAP7_75t_L    lo
  inv_b  INVx1_ASAP7_75t_L    hi
  xor2   XOR2x1_ASAP7_75t_L   lo
  ao22   AO22x1_ASAP7_75t_L   lo
  aoi21  AOI21x1_ASAP7_75t_L  hi
  buf_a  BUFx2_ASAP7_75t_L    lo
  buf_b  BUFx4f_ASAP7_75t_L   hi
  flop_a SDFHx1_ASAP7_75t_L   lo
  flop_b SDFHx1_ASAP7_75t_L   lo
}
set ::spare_ties {tie_hi TIEHIx1_ASAP7_75t_L tie_lo TIELOx1_ASAP7_75t_L}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc spare_cluster_area {} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {role name tie} $::spare_mix {
    set master [spare_master $name]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  foreach {role name} $::spare_ties {
    set master [spare_master $name]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Standard cells of the level's logic, without taps, fill and ties: {x y weight area},
# places in dbu, area in um2, weight 2 for a cell whose name starts with one of the
# priority prefixes
proc spare_logic_cells {priority} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]] || [string match "spare_*" [$inst getName]]} {
      continue
    }
    set weight 1
    foreach prefix $priority {
      if {[string match "${prefix}*" [$inst getName]]} {
        set weight 2
        break
      }
    }
    lassign [scan_centre $inst] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend cells [list $x $y $weight [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  }
  return $cells
}

# Cluster places: a weighted k-means over the logic, in bins of 4 um. Each centre then
# goes to the least crowded bin that holds logic within a third of the reach, so that no
# centre lands over a macro or a channel, nor in a port strip (a region under 10 um
# wide): spare flops among the link strip's registers left them 80 to 97 ps late on the
# top's clock tree (run 12G), against none over 28 ps without spares. Centres are added
# at the farthest logic until every bin, and every extra point, lies within reach (um)
# of one, in a strip only where no other place reaches it. The start is deterministic: the heaviest bin, then
# the farthest each time.
proc spare_centres {cells count reach {extra {}} {dense {}} {dense_count 1}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bin [expr {4 * $dbu}]
  set bins [dict create]
  foreach cell $cells {
    lassign $cell x y weight area
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] sx sy sw sa
      dict set bins $key [list [expr {$sx + $weight * $x}] [expr {$sy + $weight * $y}] [expr {$sw + $weight}] [expr {$sa + $area}]]
    } else {
      dict set bins $key [list [expr {$weight * $x}] [expr {$weight * $y}] $weight $area]
    }
  }

  # Each bin's centre of weight, its weight, and the share of the bins around it that
  # its logic takes
  set points {}
  dict for {key value} $bins {
    lassign $key column row
    lassign $value sx sy sw
    set area 0.0
    set around 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set near [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {[dict exists $bins $near]} {
          set area [expr {$area + [lindex [dict get $bins $near] 3]}]
          incr around
        }
      }
    }
    lappend points [list [expr {$sx / $sw}] [expr {$sy / $sw}] $sw [expr {$area / ($around * 16.0)}]]
  }
  set points [lsort -real -decreasing -index 2 [lsort -real -index 0 [lsort -real -index 1 $points]]]
  # The logic to reach is every bin; the places for a cluster leave out the keep-out
  # boxes, and take the points just outside them instead.
  set reach_points $points
  set places {}
  foreach point $points {
    if {![spare_kept_out {*}[lrange $point 0 1]]} {
      lappend places $point
    }
  }
  set points [concat $places [spare_keepout_edges]]
  set sites {}
  foreach point $points {
    if {![spare_in_strip {*}[lrange $point 0 1]]} {
      lappend sites $point
    }
  }
  set radius [expr {$reach * $dbu / 3.0}]

  set centres [list [lmap value [lrange [lindex $sites 0] 0 1] { expr {round($value)} }]]
  while {[llength $centres] < $count} {
    lappend centres [spare_place $points $sites [lrange [spare_farthest $reach_points $centres] 0 1] $radius]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
    foreach point $reach_points {
      lassign $point x y weight
      set nearest [lindex [spare_nearest $centres $x $y] 0]
      lassign [lindex $sums $nearest] sx sy sw
      lset sums $nearest [list [expr {$sx + $weight * $x}] [expr {$sy + $weight * $y}] [expr {$sw + $weight}]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum sx sy sw
      if {$sw > 0} {
        lappend moved [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
      } else {
        lappend moved $centre
      }
    }
    set centres $moved
  }
  set centres [lmap centre $centres { spare_place $points $sites $centre $radius }]

  set limit [expr {$reach * $dbu}]
  while {1} {
    set far [spare_farthest [concat $reach_points $extra] $centres]
    if {[lindex $far 3] <= $limit} {
      break
    }
    set centre [spare_place [concat $points $extra] $sites [lrange $far 0 1] $radius]
    if {$centre in $centres} {
      error "spares: logic at [lrange $far 0 1] lies out of reach of every place for a cluster"
    }
    lappend centres $centre
  }

  # The dense points (the logic where late changes are likeliest) get dense_count
  # clusters within reach each: the farthest such point's dense_count-th nearest cluster
  # gets another cluster beside it, at a place apart from every cluster.
  while {[llength $dense] > 0 && [llength $centres] >= $dense_count} {
    set worst ""
    set worst_distance -1
    foreach point $dense {
      lassign $point x y
      set distances [lsort -real [lmap centre $centres {
        expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}
      }]]
      set distance [lindex $distances [expr {$dense_count - 1}]]
      if {$distance > $worst_distance} {
        set worst $point
        set worst_distance $distance
      }
    }
    if {$worst_distance <= $limit} {
      break
    }
    set apart {}
    foreach point $points {
      lassign $point x y
      set free 1
      foreach centre $centres {
        if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) < 6.0 * $dbu} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend apart $point
      }
    }
    set apart_sites {}
    foreach point $apart {
      if {![spare_in_strip {*}[lrange $point 0 1]]} {
        lappend apart_sites $point
      }
    }
    set centre [spare_place $apart $apart_sites [lrange $worst 0 1] $radius]
    if {$centre eq "" || [lindex [spare_nearest $centres {*}$centre] 1] < 6.0 * $dbu} {
      error "spares: no place apart from the clusters near [lrange $worst 0 1]"
    }
    lappend centres $centre
  }
  return $centres
}

# index of the nearest centre to (x, y) and its distance
proc spare_nearest {centres x y} {
  set best 0
  set best_distance ""
  set index 0
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# the point farthest from every centre: {x y weight distance}
proc spare_farthest {points centres} {
  set far ""
  set far_distance -1
  foreach point $points {
    lassign $point x y
    set distance [lindex [spare_nearest $centres $x $y] 1]
    if {$distance > $far_distance} {
      set far $point
      set far_distance $distance
    }
  }
  concat [lrange $far 0 2] $far_distance
}

# A centre's place: among the sites (points outside the strips) within radius, else among
# all points
proc spare_place {points sites centre radius} {
  set place [spare_snap $sites $centre $radius 1]
  if {$place eq ""} {
    set place [spare_snap $points $centre $radius]
  }
  return $place
}

# The least crowded point within radius (dbu) of the centre, the nearer of equals; the
# nearest point where none is that near, or none if the radius is strict
proc spare_snap {points centre radius {strict 0}} {
  lassign $centre cx cy
  set best ""
  set best_key ""
  foreach point $points {
    lassign $point x y weight crowding
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    set key [expr {$distance <= $radius ? [list 0 $crowding $distance] : [list 1 $distance 0]}]
    if {$best_key eq "" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && ([lindex $key 1] < [lindex $best_key 1]
        || ([lindex $key 1] == [lindex $best_key 1] && [lindex $key 2] < [lindex $best_key 2])))} {
      set best [list $x $y]
      set best_key $key
    }
  }
  if {$strict && [lindex $best_key 0] == 1} {
    return ""
  }
  lmap value $best { expr {round($value)} }
}

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# The scan flop nearest to (x, y) that a spare may go in front of, on any clock but the
# one given: not a spare, and not a synchronizer's second stage, which stays right behind
# its first. Returns the flop and its distance in dbu.
proc spare_chain_neighbour {flops x y {other_than ""}} {
  set best ""
  set best_distance ""
  foreach {flop clock} $flops {
    if {$clock eq $other_than} {
      continue
    }
    lassign [scan_centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Puts the spare flop into the chain in front of the flop next: same scan enable net,
# the clock port's net that feeds next, SI from next's old SI net, QN to next's SI.
proc spare_splice {spare next} {
  set block [ord::get_db_block]
  set clock [scan_clock_root [[$next findITerm CLK] getNet]]
  spare_connect $spare CLK [[$block findBTerm $clock] getNet]
  spare_connect $spare SE [[$next findITerm SE] getNet]
  set next_input [$next findITerm SI]
  set chain_net [$next_input getNet]
  $next_input disconnect
  spare_connect $spare SI $chain_net
  set output [odb::dbNet_create $block "[$spare getName]_qn"]
  spare_connect $spare QN $output
  $next_input connect $output
  return $clock
}

# The group of the region that holds (x, y), if one does: a cluster in a region joins its
# group, or the legalizer would take it out
proc spare_group_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach group [$region getGroups] {
          return $group
        }
      }
    }
  }
  return ""
}

# Creates cluster index at (x, y) in dbu, every cell on that point; the legalization
# then takes them to free sites.
proc spare_cluster {index x y flops reach} {
  set block [ord::get_db_block]
  set group [spare_group_at $x $y]
  set nets [dict create]
  foreach {role name} $::spare_ties {
    set tie [odb::dbInst_create $block [spare_master $name] "spare_${index}_${role}"]
    if {$group ne ""} {
      $group addInst $tie
    }
    set level [string range $role 4 end]
    set net [odb::dbNet_create $block "spare_${index}_${level}"]
    spare_connect $tie [expr {$level eq "hi" ? "H" : "L"}] $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    dict set nets $level $net
  }

  # The first flop takes the chain and clock of the nearest flop. The second takes those
  # of the nearest flop on another clock where one lies within reach, so that each
  # clock near the cluster has a spare flop, and otherwise follows the first.
  set clocks {}
  set next [lindex [spare_chain_neighbour $flops $x $y] 0]
  foreach {role name level} $::spare_mix {
    set inst [odb::dbInst_create $block [spare_master $name] "spare_${index}_${role}"]
    if {$group ne ""} {
      $group addInst $inst
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [dict get $nets $level]
    if {[string match "SDF*" $name]} {
      # A spare flop goes beside the flop that it precedes in the chain, when that lies
      # within 5 um: it then shares that flop's leaf of the clock tree. At the cluster's
      # place the tile's spare flops made leaves of their own, and the tile took 237
      # more clock buffers and 839 more hold buffers (run 12E).
      lassign [$next getLocation] next_x next_y
      if {hypot($next_x - $x, $next_y - $y) <= 5 * [$block getDbUnitsPerMicron]
          && ![spare_kept_out $next_x $next_y]} {
        $inst setLocation $next_x $next_y
      }
      spare_connect $inst D $net
      set clock [spare_splice $inst $next]
      lappend clocks $clock
      lassign [spare_chain_neighbour $flops $x $y $clock] other distance
      if {$other ne "" && $distance <= $reach} {
        set next $other
      } else {
        set next $inst
      }
      continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        spare_connect $inst [$mterm getName] $net
      }
    }
    $inst setDoNotTouch 1
  }
  dict for {level net} $nets {
    $net setDoNotTouch 1
  }
  return $clocks
}

# Legal places for the spares alone: every other cell is locked, so that no placed
# cell moves and the spares take free sites.
proc spare_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_*" [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

# Clusters of the level: the count that the area share asks for (share of the
# placed standard-cell area, in per cent), more where the reach (um) needs them
proc spare_insert {priority share reach {dense_prefixes {}} {dense_count 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [spare_logic_cells $priority]
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set cluster_area [spare_cluster_area]
  set count [expr {int(ceil($share / 100.0 * $placed_area / $cluster_area))}]
  # The port strips' ends count for the reach too: the repairs after placement put cells
  # at a strip's end where the placed top held none (89 um from a cluster, run 12J).
  # Spreading clusters along the whole link strip instead made its registers' leaves of
  # the clock tree 64 to 78 ps late again (run 12K).
  set extra {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {min([$box getDX], [$box getDY]) < 10 * $dbu} {
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend extra [list [$box xMin] $middle 0 0.0] [list [$box xMax] $middle 0 0.0]
      }
    }
  }
  # the cells of the dense prefixes, one point for each bin of 4 um
  set dense [dict create]
  foreach inst [$block getInsts] {
    foreach prefix $dense_prefixes {
      if {[string match "${prefix}*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lassign [scan_centre $inst] x y
        set bin [expr {4 * $dbu}]
        dict set dense [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y]
        break
      }
    }
  }
  set dense [dict values $dense]
  set centres [spare_centres $cells $count $reach $extra $dense $dense_count]
  puts [format "spares: %d clusters of %.3f um2 (%d for %.2f%% of %.1f um2, %d more for a reach of %.0f um%s)" \
    [llength $centres] $cluster_area $count $share $placed_area [expr {[llength $centres] - $count}] $reach \
    [expr {[llength $dense] > 0 ? " and $dense_count clusters within it of [join $dense_prefixes {, }]" : ""}]]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && ![regexp {\.stage2\$} [$inst getName]]} {
      lappend flops $inst [scan_clock_root [[$inst findITerm CLK] getNet]]
    }
  }
  set clocks [dict create]
  set index 0
  foreach centre $centres {
    lassign $centre x y
    foreach clock [spare_cluster $index $x $y $flops [expr {$reach * $dbu}]] {
      dict incr clocks $clock
    }
    incr index
  }
  dict for {clock flop_count} $clocks {
    puts "spares: $flop_count spare flops on $clock"
  }

  set locked [spare_legalize]
  set moved 0.0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![string match "spare_*" [$inst getName]]} {
      continue
    }
    regexp {^spare_([0-9]+)_} [$inst getName] -> index
    lassign [lindex $centres $index] x y
    lassign [scan_centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "spares: legalized with %d placed cells locked; farthest spare %.2f um from its cluster's place" $locked $farthest]
}

# Whether (x, y) lies in a region under 10 um wide: the top's port strips
proc spare_in_strip {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {min([$box getDX], [$box getDY]) < 10 * $dbu
          && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Keep-out boxes for clusters, {x1 y1 x2 y2} in dbu, set by the level: areas whose
# routing has no room for a cluster's pins and tie nets.
set ::spare_keepout {}

proc spare_kept_out {x y} {
  foreach box $::spare_keepout {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Places just outside each keep-out box's west and east ends, halfway up: a cluster there
# reaches the logic inside from outside.
proc spare_keepout_edges {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set edges {}
  foreach box $::spare_keepout {
    lassign $box x1 y1 x2 y2
    set middle [expr {($y1 + $y2) / 2.0}]
    lappend edges [list [expr {$x1 - 3.0 * $dbu}] $middle 0 0.0] [list [expr {$x2 + 3.0 * $dbu}] $middle 0 0.0]
  }
  return $edges
}
