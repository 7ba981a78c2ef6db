# Libraries, wire values and barred cells for every layout session of the tile

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
# One corner, or from the clock tree on the slow and the fast corner together, so that
# setup is repaired at SS and hold at FF as well
if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
  define_corners ss ff
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_db $::env(FLOW_OUT)/$name.odb
}

proc save_stage {name} {
  write_db $::env(FLOW_OUT)/$name.odb
  write_def $::env(FLOW_OUT)/$name.def
}

# Wire values of the kit, with the clock on M5: the kit's fitted clock value is for a
# thin layer and overstates the tree's delay by half.
proc set_wires {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Functional constraints. In the layout the scan enable is left free and timed as an
# input, so that its buffer tree is built and shift paths get repair. Its late arrival
# is a fifth of the functional period, far stricter than the shift mode's; its early
# arrival is the shift mode's, from the registers' mean clock arrival, so that hold
# repair sees what sign-off times there.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set reference [at_mean_arrival clk]
  set_input_delay {*}$reference -max [expr {0.20 * [get_property [get_clocks clk] period]}] [get_ports scan_en]
  set_input_delay {*}$reference -min 0 [get_ports scan_en]
}

# Supply straps, shared by the grid and by the pin placement, which keeps M5 pins off them.
# The first and the last M5 pair stand 0.18 um clear of the chain pins' access regions
# (pin_access.tcl), so that each chain wire, which leaves its pin along its M4 track,
# has room for its via beyond the region before the pair's M4 landing pads.
set ::strap_pitch 5.4
set ::m5_strap_offset 0.47
set ::m5_strap_width 0.12
set ::m5_strap_spacing 0.072
set ::m6_strap_offset 0.513
set ::m6_strap_width 0.288
set ::m6_strap_spacing 0.096

# Whether a vertical pin at x clears the M5 straps by 0.1 um
proc clear_of_m5_straps {x} {
  set pair [expr {2 * $::m5_strap_width + $::m5_strap_spacing}]
  set place [expr {fmod($x - $::m5_strap_offset + $::strap_pitch, $::strap_pitch)}]
  expr {$place > $pair + 0.1 && $place < $::strap_pitch - 0.1}
}
