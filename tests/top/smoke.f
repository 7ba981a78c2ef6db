rtl/pfe_pkg.sv
tests/models/ICGx2_ASAP7_75t_L.sv
tests/models/fakeram_256x128.sv
tests/models/fakeram_256x64.sv
rtl/pfe_sync.sv
rtl/pfe_clock_gate.sv
rtl/pfe_sram_256x128.sv
rtl/pfe_sram_256x64.sv
rtl/pfe_wr_table.sv
rtl/pfe_csa_tree.sv
rtl/pfe_mul_csa.sv
rtl/pfe_square_csa.sv
rtl/pfe_pair_hash.sv
rtl/pfe_force_pipe.sv
rtl/pfe_chain_stage.sv
rtl/pfe_regfile.sv
rtl/pfe_match_unit.sv
rtl/pfe_match_stage.sv
rtl/pfe_slots.sv
rtl/pfe_pair_scheduler.sv
rtl/pfe_return_port.sv
rtl/pfe_result_stage.sv
rtl/pfe_tile.sv
rtl/pfe_reset_sync.sv
rtl/pfe_cfg_port.sv
rtl/pfe_cfg_bridge.sv
rtl/pfe_registers.sv
rtl/pfe_controller.sv
rtl/pfe_ie_port.sv
rtl/pfe_flit_buffer.sv
rtl/pfe_link_rx.sv
rtl/pfe_link_tx.sv
rtl/pfe_bead_store.sv
rtl/pfe_feeder.sv
rtl/pfe_return_fifo.sv
rtl/pfe_merge.sv
rtl/pfe_force_store.sv
rtl/pfe_output.sv
rtl/pfe_top.sv
tests/top/pfe_top_smoke_tb.sv
