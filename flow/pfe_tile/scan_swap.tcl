# Scan swap: every DFFHQN becomes the SDFH of the same size and flavour, with its
# scan enable on scan_en. Until the chains are stitched by location after global
# placement, each scan input takes the flop's own output, so a shift holds the flop.

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}

# plain flops to swap
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
    lappend plain [list $inst SDFHx${size}_ASAP7_75t_$flavour]
  } elseif {[string match "DFF*" $name] || [string match "DLL*" $name] || [string match "DHL*" $name]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
}

set swapped 0
foreach entry $plain {
  lassign $entry inst scan_name
  set scan [$db findMaster $scan_name]
  if {$scan eq "NULL"} {
    error "no master $scan_name"
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$clock eq "NULL" || $data eq "NULL" || $output eq "NULL"} {
    error "flop $name has an open pin"
  }

  # the replacement keeps the instance name, which the register record and sign-off use
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}

# clock gates open during shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [$net getName] ne "scan_en"} {
    error "clock gate [$inst getName] has SE on [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not scan_en"
  }
  incr gates
}

# cell area after the swap over the core, the figure the outline is sized for (64%)
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set share [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
puts [format "scan swap: %d flops to SDFH, %d clock gates on scan_en, cells %.1f um2, %.1f%% of the core" \
  $swapped $gates $area $share]
if {$swapped == 0} {
  error "no flop was swapped"
}
save_stage scan
