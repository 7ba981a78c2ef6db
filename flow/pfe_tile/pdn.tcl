# Power grid of pfe_tile: M1 and M2 rails on the rows, M5 and M6 straps, supply pins on
# M6 for the top's M7 straps. M6 straps stop at the corridors, which stay free for the
# top's buses.

source $::env(FLOW_DIR)/pfe_tile/setup.tcl
load_stage scan

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6

# rails along every row
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps every 5.4 um (twenty rows): M5 across the rows and M6 along them. A pair of
# VDD and VSS straps in each 5.4 um takes 4% of M5 and 11% of M6 (outside the corridors).
add_pdn_stripe -grid core -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing \
  -pitch $::strap_pitch -offset $::m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $::m6_strap_width -spacing $::m6_strap_spacing \
  -pitch $::strap_pitch -offset $::m6_strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen
save_stage pdn
