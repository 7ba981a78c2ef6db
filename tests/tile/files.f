rtl/pfe_pkg.sv
tests/models/ICGx2_ASAP7_75t_L.sv
rtl/pfe_clock_gate.sv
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
tests/tile/pfe_tile_tb.sv
