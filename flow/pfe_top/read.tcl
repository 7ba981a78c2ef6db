# Session set-up shared by the top's stages: kit, SRAM and tile views at the slow corner

set_thread_count $env(TOP_THREADS)

read_lef $env(TOP_TECH_LEF)
foreach lef $env(TOP_LEFS) {
  read_lef $lef
}

# The slow corner alone, or from the clock tree on the slow and the fast corner together,
# so that setup is repaired at SS and hold at FF as well
if {[info exists env(TOP_FAST_LIBS)] && $env(TOP_FAST_LIBS) ne ""} {
  define_corners ss ff
  foreach lib $env(TOP_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $env(TOP_FAST_LIBS) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $env(TOP_LIBS) {
    read_liberty $lib
  }
}

# the design: the synthesized netlist for the floorplan, the last stage's database after it
if {[file extension $env(TOP_INPUT)] eq ".v"} {
  read_verilog $env(TOP_INPUT)
  link_design pfe_top
} else {
  read_db $env(TOP_INPUT)
}

# functional constraints, scan_en held at 0 as at sign-off
read_sdc $env(TOP_SDC)

# wire models
source $env(TOP_PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
# The placement stages estimate signal wires by the kit's extraction rules, layer by
# layer as extraction will, where set_wire_rc gives every net one average of M2 to M7
# (32 ohm/um): on that average the long nets of the band read up to 2.7 times their
# resistance on M6 and M7, and the placement's repair buffered them for it (runs 11F and
# Z1 in the run records). From the clock tree on the stages keep set_wire_rc, whose clock
# setting ends the rules for the whole session (EST-0324): with the rules in force, the
# tree builder stopped with CTS-0900 (run 11G).
if {![info exists env(TOP_FAST_LIBS)] || $env(TOP_FAST_LIBS) eq ""} {
  set_extraction_rules_file $env(TOP_PLATFORM_DIR)/rcx_patterns.rules
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# instances of one master, in name order (bank 2 before bank 10)
proc instances_of {master_name} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

# The scan enable's net gets its buffer tree only while it is free: under case analysis
# it has no slew to repair. It is freed for the electrical repair and for hold repair,
# so that the shift paths into the scan inputs and its own paths get their hold buffers.
# Its own setup is timed in the shift mode, against the 10 ns test clock with the scan
# ports' budget, where the shift constraints leave it free; timed against clk it would
# show thousands of false setup misses, which hold repair then fights.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# stage outputs
proc save_stage {name} {
  set folder $::env(TOP_STAGE_DIR)
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
}
