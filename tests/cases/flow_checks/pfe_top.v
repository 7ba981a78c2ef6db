// Small stand-in of the top's netlist for the flow checks' tests: eight tiles in a chain
// between two flops, and a little logic of the top's own.
module pfe_top (clk, scan_en, chain_in, chain_out);
  input clk;
  input scan_en;
  input chain_in;
  output chain_out;

  wire [8:0] chain;
  wire head_qn;
  wire tail_d;
  wire tail_qn;

  SDFHx1_ASAP7_75t_L \u_feeder.head_q (.CLK(clk), .D(chain_in), .SE(scan_en), .SI(chain_in), .QN(head_qn));
  BUFx2_ASAP7_75t_L head_buffer (.A(head_qn), .Y(chain[0]));
  pfe_tile u_tile_0 (.clk(clk), .ch_in(chain[0]), .ch_out(chain[1]));
  pfe_tile u_tile_1 (.clk(clk), .ch_in(chain[1]), .ch_out(chain[2]));
  pfe_tile u_tile_2 (.clk(clk), .ch_in(chain[2]), .ch_out(chain[3]));
  pfe_tile u_tile_3 (.clk(clk), .ch_in(chain[3]), .ch_out(chain[4]));
  pfe_tile u_tile_4 (.clk(clk), .ch_in(chain[4]), .ch_out(chain[5]));
  pfe_tile u_tile_5 (.clk(clk), .ch_in(chain[5]), .ch_out(chain[6]));
  pfe_tile u_tile_6 (.clk(clk), .ch_in(chain[6]), .ch_out(chain[7]));
  pfe_tile u_tile_7 (.clk(clk), .ch_in(chain[7]), .ch_out(chain[8]));
  INVx1_ASAP7_75t_L tail_inverter (.A(chain[8]), .Y(tail_d));
  SDFHx1_ASAP7_75t_L \u_merge.tail_q (.CLK(clk), .D(tail_d), .SE(scan_en), .SI(head_qn), .QN(tail_qn));
  BUFx2_ASAP7_75t_L tail_buffer (.A(tail_qn), .Y(chain_out));
endmodule
