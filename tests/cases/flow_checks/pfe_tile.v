// Small stand-in of the tile's netlist for the flow checks' tests: two scan chains of
// five flops, with one register-to-register path of each register file port class.
module pfe_tile (clk, scan_en, scan_in, scan_out, ch_in_valid, ch_out_valid, rt_valid);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input ch_in_valid;
  output ch_out_valid;
  output rt_valid;

  wire chain_qn;
  wire bead0_qn;
  wire bead1_qn;
  wire index_qn;
  wire valid_qn;
  wire accumulator_qn;
  wire match_qn;
  wire s1_qn;
  wire out_qn;
  wire return_qn;
  wire match_d;
  wire accumulator_d;
  wire return_d;

  // chain 0: chain stage and the entry's record
  SDFHx1_ASAP7_75t_L \u_chain_stage.record_q (.CLK(clk), .D(ch_in_valid), .SE(scan_en), .SI(scan_in[0]), .QN(chain_qn));
  SDFHx1_ASAP7_75t_L \u_regfile.g_entry[0].bead_q[0] (.CLK(clk), .D(chain_qn), .SE(scan_en), .SI(chain_qn), .QN(bead0_qn));
  SDFHx1_ASAP7_75t_L \u_regfile.g_entry[0].bead_q[1] (.CLK(clk), .D(chain_qn), .SE(scan_en), .SI(bead0_qn), .QN(bead1_qn));
  SDFHx1_ASAP7_75t_L \u_regfile.g_entry[0].index_q[0] (.CLK(clk), .D(chain_qn), .SE(scan_en), .SI(bead1_qn), .QN(index_qn));
  SDFHx1_ASAP7_75t_L \u_regfile.g_entry[0].valid_q (.CLK(clk), .D(chain_qn), .SE(scan_en), .SI(index_qn), .QN(valid_qn));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(valid_qn), .Y(scan_out[0]));

  // chain 1: accumulator, match, force pipeline and return port
  SDFHx1_ASAP7_75t_L \u_regfile.g_entry[0].accumulator_q[0] (.CLK(clk), .D(accumulator_d), .SE(scan_en), .SI(scan_in[1]), .QN(accumulator_qn));
  SDFHx1_ASAP7_75t_L \u_match_stage.hit_q (.CLK(clk), .D(match_d), .SE(scan_en), .SI(accumulator_qn), .QN(match_qn));
  SDFHx1_ASAP7_75t_L \g_pipe[0].u_force_pipe.s1_dx_q (.CLK(clk), .D(bead1_qn), .SE(scan_en), .SI(match_qn), .QN(s1_qn));
  SDFHx1_ASAP7_75t_L \g_pipe[0].u_force_pipe.out_fx_q (.CLK(clk), .D(s1_qn), .SE(scan_en), .SI(s1_qn), .QN(out_qn));
  SDFHx1_ASAP7_75t_L \u_return_port.force_q (.CLK(clk), .D(return_d), .SE(scan_en), .SI(out_qn), .QN(return_qn));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(return_qn), .Y(scan_out[1]));

  // match, accumulate and unload logic
  NAND2x1_ASAP7_75t_L match_gate (.A(bead0_qn), .B(valid_qn), .Y(match_d));
  XOR2x1_ASAP7_75t_L accumulate_gate (.A(out_qn), .B(accumulator_qn), .Y(accumulator_d));
  AND2x2_ASAP7_75t_L unload_gate (.A(accumulator_qn), .B(index_qn), .Y(return_d));

  // outputs
  BUFx2_ASAP7_75t_L chain_out_buffer (.A(chain_qn), .Y(ch_out_valid));
  BUFx2_ASAP7_75t_L return_buffer (.A(return_qn), .Y(rt_valid));
endmodule
