# One case of the tile's checks on the small tile database: the case's change to the
# database or its limits, then the check itself. A check that fails ends the session
# with an error, as it does in the flow.
# Environment: CHECKS_LEFS, CHECKS_LIBS, CHECKS_CASES, CHECKS_OUT, CHECKS_CASE, CHECKS_FLOW

foreach lef $env(CHECKS_LEFS) {
  read_lef $lef
}
foreach lib $env(CHECKS_LIBS) {
  read_liberty $lib
}
foreach script {timing_summary utilization slvt_share cell_counts regfile_report floorplan_check scan_chain_check} {
  source $env(CHECKS_FLOW)/scripts/$script.tcl
}
read_db $env(CHECKS_OUT)/pfe_tile.odb
read_sdc $env(CHECKS_CASES)/pfe_tile.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $env(CHECKS_OUT)/$env(CHECKS_CASE)
file mkdir $out

proc placed_cell {master_name name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation 0 0
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_pin {name x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [lindex [$bterm getBPins] 0]
  set layer [[lindex [$old getBoxes] 0] getTechLayer]
  odb::dbBPin_destroy $old
  set bpin [odb::dbBPin_create $bterm]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create $bpin $layer \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus PLACED
}

proc pending_file {key} {
  set name $::out/pending
  set file [open $name w]
  puts $file "$key   listed by the test"
  close $file
  return $name
}

switch $env(CHECKS_CASE) {
  utilization_good {
    report_utilization 60 75
  }
  utilization_dense {
    foreach index {0 1 2} {
      placed_cell SDFHx1_ASAP7_75t_L extra_$index
    }
    report_utilization 60 75
  }
  utilization_dense_pending {
    foreach index {0 1 2} {
      placed_cell SDFHx1_ASAP7_75t_L extra_$index
    }
    report_utilization 60 75 [pending_file tile_final_utilization] tile_final_utilization
  }
  utilization_dense_other_pending {
    foreach index {0 1 2} {
      placed_cell SDFHx1_ASAP7_75t_L extra_$index
    }
    report_utilization 60 75 [pending_file tile_placed_utilization] tile_final_utilization
  }
  utilization_unplaced {
    [$block findInst scan_out_buffer_0] setPlacementStatus NONE
    report_utilization 60 75
  }
  slvt_good {
    report_slvt_share 25
  }
  slvt_over {
    foreach name {match_gate accumulate_gate unload_gate chain_out_buffer return_buffer} {
      set inst [$block findInst $name]
      regsub {_L$} [[$inst getMaster] getName] _SL flavour
      $inst swapMaster [$db findMaster $flavour]
    }
    report_slvt_share 25
  }
  cells_good {
    report_cell_counts
  }
  cells_plain_flop {
    placed_cell DFFHQNx1_ASAP7_75t_L plain_flop
    report_cell_counts
  }
  regfile_good {
    report_register_file -1000
  }
  regfile_slack {
    report_register_file 1000
  }
  regfile_pending {
    report_register_file 1000 [pending_file pfe_tile_test_regfile] pfe_tile_test_regfile
  }
  regfile_no_goal {
    report_register_file
  }
  regfile_missing_class {
    odb::dbInst_destroy [$block findInst u_match_stage.hit_q]
    report_register_file -1000
  }
  floorplan_good {
    report_floorplan_check
  }
  floorplan_pin_side {
    move_pin ch_out_valid 0 0.1 0.1 0.124
    report_floorplan_check
  }
  floorplan_clock_pin {
    move_pin clk 0.1 0 0.124 0.1
    report_floorplan_check
  }
  floorplan_corridor {
    odb::dbObstruction_destroy [lindex [$block getObstructions] 0]
    report_floorplan_check
  }
  floorplan_strap {
    set net [odb::dbNet_create $block VDD]
    $net setSpecial
    $net setSigType POWER
    set wire [odb::dbSWire_create $net ROUTED]
    set corridor [[lindex [$block getObstructions] 0] getBBox]
    odb::dbSBox_create $wire [[$db getTech] findLayer M6] 0 [$corridor yMin] [$corridor xMax] \
      [expr {[$corridor yMin] + round(0.288 * $dbu)}] STRIPE
    report_floorplan_check
  }
  floorplan_scan_enable {
    set pin [[$block findInst u_match_stage.hit_q] findITerm SE]
    $pin disconnect
    $pin connect [odb::dbNet_create $block stray_enable]
    report_floorplan_check
  }
  scan_good {
    report_scan_chains 2
  }
  scan_open_si {
    [[$block findInst {u_regfile.g_entry[0].bead_q[1]}] findITerm SI] disconnect
    report_scan_chains 2
  }
  scan_chain_count {
    report_scan_chains 3
  }
  scan_flop_off_chain {
    placed_cell SDFHx1_ASAP7_75t_L loose_flop
    report_scan_chains 2
  }
  scan_synchronizer_end {
    [$block findInst {u_regfile.g_entry[0].valid_q}] rename u_reset_sync.stage1_q
    report_scan_chains 2
  }
  timing_good {
    report_timing_summary 0 $out/paths.txt $out/pending pfe_tile_test_setup 0 pfe_tile_test_hold
  }
  timing_setup {
    create_clock -name clk -period 20 [get_ports clk]
    report_timing_summary 0 $out/paths.txt $out/pending pfe_tile_test_setup 0 pfe_tile_test_hold
  }
  timing_setup_pending {
    create_clock -name clk -period 20 [get_ports clk]
    report_timing_summary 0 $out/paths.txt [pending_file pfe_tile_test_setup] pfe_tile_test_setup 0 pfe_tile_test_hold
  }
  timing_hold {
    report_timing_summary 0 $out/paths.txt $out/pending pfe_tile_test_setup 1000 pfe_tile_test_hold
  }
  timing_unconstrained {
    set_output_delay -clock clk 100 [get_ports {ch_out_valid scan_out*}]
    unset_output_delay -clock clk [get_ports rt_valid]
    report_timing_summary 0 $out/paths.txt $out/pending pfe_tile_test_setup 0 pfe_tile_test_hold
  }
  timing_no_clock {
    delete_clock [all_clocks]
    report_timing_summary 0 $out/paths.txt $out/pending pfe_tile_test_setup 0 pfe_tile_test_hold
  }
  default {
    error "no case $env(CHECKS_CASE)"
  }
}
puts "case $env(CHECKS_CASE): the check passed"
