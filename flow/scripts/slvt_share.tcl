# SLVT share: cells of the SLVT flavour over all cells but taps, fill and decap.
# Fails above the limit, in percent.

proc report_slvt_share {limit} {
  set block [ord::get_db_block]
  set counts [dict create LVT 0 SLVT 0 RVT 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_WELLTAP" || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
      continue
    }
    if {[string match "*_ASAP7_75t_SL" $name]} {
      dict incr counts SLVT
    } elseif {[string match "*_ASAP7_75t_L" $name]} {
      dict incr counts LVT
    } elseif {[string match "*_ASAP7_75t_R" $name]} {
      dict incr counts RVT
    } else {
      error "slvt share: cell [$inst getName] of $name has no known flavour"
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    error "slvt share: no cells"
  }

  set share [expr {100.0 * [dict get $counts SLVT] / $total}]
  set line [format "slvt share %.1f%% (SLVT %d, LVT %d, RVT %d of %d cells)" $share \
    [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] $total]
  puts $line
  if {$share > $limit} {
    error "SLVT share [format %.1f $share]% is over $limit%"
  }
  return $line
}
