# Traces every scan chain from its scan_out port back to its scan_in port, through
# buffers, inverters and the scan flops' SI pins. Fails unless there are exactly the
# chains given, each scan flop lies on one of them, the lengths differ by at most one
# per cent and no chain ends on a synchronizer's first stage.

# driver of a net, through buffers and inverters: the instance or the input port
proc chain_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        return [list none ""]
      }
      continue
    }
    return [list cell $inst]
  }
}

proc report_scan_chains {count} {
  set block [ord::get_db_block]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  set lengths {}
  set faults {}
  set seen [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL"} {
      lappend faults "no port scan_out\[$chain\]"
      continue
    }
    lassign [chain_source [$output getNet]] kind source
    set length 0
    set last ""
    while {$kind eq "cell"} {
      if {![string match "SDF*" [[$source getMaster] getName]]} {
        lappend faults "chain $chain meets [$source getName], a [[$source getMaster] getName]"
        break
      }
      if {[dict exists $seen [$source getName]]} {
        lappend faults "[$source getName] lies on two chains or a loop"
        break
      }
      dict set seen [$source getName] $chain
      if {$last eq ""} {
        set last [$source getName]
      }
      incr length
      set net [[$source findITerm SI] getNet]
      if {$net eq "NULL"} {
        lappend faults "[$source getName] has an open SI"
        break
      }
      lassign [chain_source $net] kind source
    }
    if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
      lappend faults "chain $chain does not start at scan_in\[$chain\]"
    }
    if {[string match "*.stage1*" $last]} {
      lappend faults "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
  }

  if {[dict size $seen] != $scan_flops} {
    lappend faults "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops lie on no chain"
  }
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > max(1, $longest / 100)} {
      lappend faults "chain lengths run from $shortest to $longest"
    }
  }
  set line "scan chains: [llength $lengths] chains of [join $lengths {, }] flops, [dict size $seen] of $scan_flops scan flops"
  puts $line
  if {[llength $faults]} {
    error "scan chains: [join [lrange $faults 0 9] {; }]"
  }
  return $line
}
