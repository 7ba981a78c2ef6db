# Parasitics of a routed level for its hand-off views: OpenRCX with the kit's extraction
# rules, from the final DEF, in an openroad session. The layout tool's own extraction
# differs from this one by a few percent per net, which moved the top's port slacks by up to
# 7 ps, so the views carry the extraction that sign-off reads. Environment: EXTRACT_LEFS
# (technology LEF first), EXTRACT_DEF, EXTRACT_RULES, EXTRACT_RC (the kit's setRC.tcl, for
# the cut resistances) and EXTRACT_SPEF.

# The technology LEF gives the cuts no resistance, so they take the kit's values, which
# setRC.tcl gives in kilohms.
set cuts {}
set rc [open $env(EXTRACT_RC)]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
    dict set cuts $via [expr {$kilohms * 1000.0}]
  }
}
close $rc
if {[dict size $cuts] == 0} {
  error "extract: no cut resistance in $env(EXTRACT_RC)"
}

foreach lef $env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)

set tech [ord::get_db_tech]
dict for {via ohms} $cuts {
  set layer [$tech findLayer $via]
  if {$layer eq "NULL"} {
    error "extract: the technology has no cut layer $via"
  }
  $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(EXTRACT_RULES)
write_spef $env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets, [dict size $cuts] cut layers, $env(EXTRACT_SPEF)"
