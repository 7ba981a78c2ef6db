# Timing ECO on the routed top: setup and hold repaired on the extracted parasitics of
# both corners, the changed nets routed again, fill, and the final database, netlist
# and parasitics. Repair before routing works on estimates, which miss by some ps at
# the ports and in the scan links; here the wires that sign-off reads are timed.

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/route_finish.tcl
set_dont_use $env(TOP_REPAIR_DONT_USE)
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
# The libraries' slew limit (320 ps) less a margin for the gap between this flow's
# extraction and sign-off's: sign-off read 328.6 ps on a pin that this flow had brought
# under 320 ps (run 11H of release 1.1). Pins with a tighter limit of their own keep it.
set_max_transition $env(TOP_ECO_SLEW_LIMIT) [current_design]
# The link inputs' budget, taken this much later: sign-off's extraction reads up to 6.8 ps
# less setup slack than this flow's on the paths from the link inputs (recover.tcl's
# header), and run 11H ended 0.1 ps under sign-off's setup bar there. The port list,
# budget and reference register are the constraints' own.
set_input_delay {*}$::on_clk -max [expr {$::link_budget + $env(TOP_ECO_LINK_MARGIN)}] $::link_inputs

# the routed layout's own extraction, for the slow and the fast corner alike (the kit
# has one set of extraction rules)
foreach corner {ss ff} {
  read_spef -corner $corner $env(TOP_SPEF)
}
puts "before the ECO, extracted"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set reports $env(TOP_REPORTS)/eco
file mkdir $reports
# the cells before, fillers aside, to count what the repair changed
proc is_filler {inst} {
  regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
  }
}

# Room for new cells: the fillers go, and come back after routing.
remove_fillers

# Rounds of repair on the extracted wires: setup at the slow corner and hold at both,
# each round placed, routed again where the repair changed nets (their old wires go)
# and extracted again, and a round that ends worse taken back. scan_en is free, so that
# hold is repaired on the shift paths into the scan inputs too; its own setup is timed
# in the shift mode, against the 10 ns test clock, and is left out here. The repair of slew and
# capacitance is left out: on these wires it aimed at edges over the tiles sharper than
# any limit of the libraries asks for, put in a thousand repeaters in one round and
# broke the route (run H); the placed top's electrical repair meets the libraries'
# limits. Every round that gains is routed (-all_gains): by default a round that
# gained a few ps at the ports was undone for too little gain and the repair stopped
# 10 ps short (run K). Up to ten rounds: the default three left run O 21 ps short while
# each round still gained.
# The port buffers, kept from removal since the global placement, may now be sized
# (the ports' paths are the top's tightest), but not taken out. Area is cheap at this
# utilization, so the repair may pay more of it for period than by default.
set_placement_padding -global -left 1 -right 1
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      lappend port_buffers $inst
    }
  }
}
puts "eco: [llength $port_buffers] port buffers may be sized"
set_opt_config -area_per_period 20
free_scan_enable
repair_routed_timing -setup_margin $env(TOP_ECO_SETUP_MARGIN) -hold_margin $env(TOP_ECO_HOLD_MARGIN) -skip_design \
  -all_gains -rounds 10 -more_rounds -repair_args {-skip_buffer_removal} \
  -extract_args [list -ext_model_file $env(TOP_PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set_case_analysis 0 [get_ports scan_en]
set markers [mend_router_markers $reports]
if {$markers > 0} {
  error "eco: $markers router markers left after the repair's routes"
}

# Slew and capacitance by the libraries' limits. The repair above leaves them alone
# (see above), and a few nets can end over a limit once routed: in run M a BUFx3 drove
# a tile input of 20 fF over a wire that went round, 54 % over the pin's slew limit.
# The buffer, inverter or scan flop that drives such a net takes a size two steps
# larger, or, at its largest size, a buffer halfway along the wire drives the pin that
# is over; up to five times (three left a driver at its largest size with its pin still
# over the limit, one step short of the buffer). The new cells are placed and their nets
# routed again.
proc limit_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set size_ladders [dict create \
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} \
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13} \
  SDFH {SDFHx1 SDFHx2 SDFHx3 SDFHx4}]
proc next_size {master_name} {
  if {![regexp {^((BUF|INV|SDFH)x[0-9]+f?)_ASAP7_75t_(\w+)$} $master_name -> size kind flavour]} {
    return ""
  }
  set ladder [dict get $::size_ladders $kind]
  set at [lsearch -exact $ladder $size]
  if {$at < 0 || $at + 1 >= [llength $ladder]} {
    return ""
  }
  set next [lindex $ladder [expr {min($at + 2, [llength $ladder] - 1)}]]_ASAP7_75t_$flavour
  if {[[ord::get_db] findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}
# The scan enable is free here, so that its tree is held to the limits too: under case
# analysis its nets have no slew, and a buffer of that tree that the clock tree stage's
# setup repair took out left 61 scan enable pins behind one BUFx2 at 450.7 ps, over the
# limit of 320 ps, which sign-off read in both modes (run 13E).
free_scan_enable
set sized 0
extract_parasitics -ext_model_file $env(TOP_PLATFORM_DIR)/rcx_patterns.rules
for {set step 0} {$step < 5} {incr step} {
  set violators [limit_violators]
  if {[llength $violators] == 0} {
    break
  }
  global_route -start_incremental
  set drivers {}
  foreach pin_name $violators {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[$driver isDoNotTouch]} {
      continue
    }
    if {[lsearch -exact $drivers $driver] >= 0} {
      continue
    }
    set next [next_size [[$driver getMaster] getName]]
    if {$next ne ""} {
      lappend drivers $driver
      puts "eco: $pin_name over its limit, [$driver getName] [[$driver getMaster] getName] -> $next"
      replace_cell [$driver getName] $next
      incr sized
    } elseif {[get_property $pin direction] eq "input"} {
      # a driver at its largest size: a buffer halfway along the wire drives the pin
      lassign [$driver getLocation] driver_x driver_y
      set load [$block findInst [get_full_name [get_property $pin instance]]]
      set box [[$load findITerm [get_property $pin lib_pin_name]] getBBox]
      set x [expr {($driver_x + ([$box xMin] + [$box xMax]) / 2) / 2.0 / $dbu}]
      set y [expr {($driver_y + ([$box yMin] + [$box yMax]) / 2) / 2.0 / $dbu}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
        -buffer_name eco_limit -net_name eco_limit
      set buffer [[[$load findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
      lappend drivers [$buffer getInst]
      puts "eco: $pin_name over its limit, [$driver getName] at its largest size, buffer [[$buffer getInst] getName] put in front"
      incr sized
    }
  }
  if {[llength $drivers] == 0} {
    global_route -end_incremental
    break
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $drivers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7
  set markers [mend_router_markers $reports]
  if {$markers > 0} {
    error "eco: $markers router markers left after the route of the sized drivers"
  }
  extract_parasitics -ext_model_file $env(TOP_PLATFORM_DIR)/rcx_patterns.rules
}
puts "eco: $sized drivers sized up or buffered for the libraries' limits, [llength [limit_violators]] pins left over a limit"
set_case_analysis 0 [get_ports scan_en]

# A net whose pin stays over its limit with its driver at the largest size runs the long
# way round the tiles on the lower layers, where a buffer halfway finds no row: run 11H's
# _30239_/C1, in the engine port's strip below the tiles and driven from the band, read
# 325 ps at sign-off behind a BUFx16f. Such nets are routed again on M6 and M7, over the
# tiles' corridors, once.
set long_nets {}
foreach pin_name [limit_violators] {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    continue
  }
  lappend long_nets [get_full_name [get_nets -of_objects $pin]]
}
set long_nets [lsort -unique $long_nets]
if {[llength $long_nets] > 0} {
  global_route -start_incremental
  foreach net_name $long_nets {
    puts "eco: net $net_name routed again on M6 and M7"
    set_net_routing -layers M6-M7 [get_nets $net_name]
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7
  set markers [mend_router_markers $reports]
  if {$markers > 0} {
    error "eco: $markers router markers left after the route on M6 and M7"
  }
  extract_parasitics -ext_model_file $env(TOP_PLATFORM_DIR)/rcx_patterns.rules
  puts "eco: [llength [limit_violators]] pins left over a limit after the route on M6 and M7"
}
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}

set new_cells 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_filler $inst]} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    incr new_cells
  } else {
    incr kept
    if {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
}
puts "eco: $new_cells new cells, $resized resized, [expr {[dict size $cells_before] - $kept}] removed"

end_route_stage $reports eco
