# Cell counts by kind. Fails if any flop is not a scan flop, or on an empty design.

proc report_cell_counts {} {
  set block [ord::get_db_block]
  set counts [dict create scan_flops 0 plain_flops 0 clock_gates 0 buffers 0 logic 0 taps 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
    } elseif {[string match "FILLER*" $name] || [string match "DECAP*" $name]} {
      dict incr counts fill
    } elseif {[string match "SDF*" $name]} {
      dict incr counts scan_flops
    } elseif {[string match "DFF*" $name] || [string match "DHL*" $name] || [string match "DLL*" $name]} {
      dict incr counts plain_flops
    } elseif {[string match "ICG*" $name]} {
      dict incr counts clock_gates
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $name]} {
      dict incr counts buffers
    } else {
      dict incr counts logic
    }
  }
  set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts taps] - [dict get $counts fill]}]
  if {$cells == 0} {
    error "cell counts: no cells"
  }

  set line "cells $cells:"
  dict for {kind count} $counts {
    append line " $kind $count"
  }
  puts $line
  if {[dict get $counts plain_flops]} {
    error "[dict get $counts plain_flops] flops are not scan flops"
  }
  return $line
}
