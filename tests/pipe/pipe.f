rtl/pfe_pkg.sv
tests/models/ICGx2_ASAP7_75t_L.sv
rtl/pfe_clock_gate.sv
rtl/pfe_wr_table.sv
rtl/pfe_csa_tree.sv
rtl/pfe_mul_csa.sv
rtl/pfe_square_csa.sv
rtl/pfe_pair_hash.sv
rtl/pfe_force_pipe.sv
tests/pipe/pipe_tb.sv
