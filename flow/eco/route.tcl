# Routing of the ECO's touched nets alone. Every other net of the copy is special wiring,
# which the router keeps as it is, so that no other wire moves.
# Environment: ECO_LEFS, ECO_SCRATCH_DEF, ECO_ROUTED_DEF, ECO_LAYERS (M2-M6), ECO_REPORTS,
# ECO_TOUCHED (the file of the nets to route)

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set layers [split $::env(ECO_LAYERS) -]
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose

file mkdir $::env(ECO_REPORTS)
set touched [split [string trim [read [open $::env(ECO_TOUCHED)]]] "\n"]

# Markers of the routed nets alone: the held nets are special wiring here, which the
# check may read against a block's obstructions where the regular wire was clean; the
# patched DEF is checked whole afterwards (check.tcl)
proc count_markers {touched} {
  detailed_route -check_only -output_drc $::env(ECO_REPORTS)/route_check.rpt
  set report [open $::env(ECO_REPORTS)/route_check.rpt]
  set markers 0
  set held 0
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set mine 0
      foreach source $sources {
        if {[string match net:* $source] && [lsearch -exact $touched [string range $source 4 end]] >= 0} {
          set mine 1
        }
      }
      if {$mine} {
        incr markers
      } else {
        incr held
      }
    }
  }
  close $report
  return [list $markers $held]
}

# A route that leaves markers on the routed nets is repeated with other seeds of the
# router, on the wires it left
set seed 0
while 1 {
  detailed_route -no_timing -output_drc $::env(ECO_REPORTS)/route_drc.rpt -or_seed $seed \
    -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1
  lassign [count_markers $touched] markers held
  if {$markers == 0 || $seed == 3} {
    break
  }
  incr seed
}
set wiring_faults [check_wiring]
puts "eco route: $markers router markers on the routed nets, $held among held nets alone, $wiring_faults wiring faults"
write_def $::env(ECO_ROUTED_DEF)
if {$markers > 0 || $wiring_faults > 0} {
  error "eco route: $markers router markers and $wiring_faults wiring faults are left"
}
