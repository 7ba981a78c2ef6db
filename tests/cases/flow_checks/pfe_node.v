// Small stand-in of a hierarchy for the flat timing test: two copies of the small tile
// netlist in a chain behind a flop of the top's own.
module pfe_node (clk, scan_en, chain_in, chain_out);
  input clk;
  input scan_en;
  input chain_in;
  output chain_out;

  wire head_qn;
  wire middle;
  wire [1:0] scan_middle;

  SDFHx1_ASAP7_75t_L \u_feeder.head_q (.CLK(clk), .D(chain_in), .SE(scan_en), .SI(chain_in), .QN(head_qn));
  pfe_tile u_tile_0 (.clk(clk), .scan_en(scan_en), .scan_in({head_qn, head_qn}), .scan_out(scan_middle),
    .ch_in_valid(head_qn), .ch_out_valid(middle), .rt_valid());
  pfe_tile u_tile_1 (.clk(clk), .scan_en(scan_en), .scan_in(scan_middle), .scan_out(),
    .ch_in_valid(middle), .ch_out_valid(chain_out), .rt_valid());
endmodule
