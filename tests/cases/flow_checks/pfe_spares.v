// Two chained flops with a free spare cluster between them, for drop_spares.py
module pfe_spares (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input d;
  output q;
  wire q_n;
  wire link;
  wire spare_0_hi;
  wire spare_0_lo;
  wire spare_0_flop_a_qn;

  SDFHx1_ASAP7_75t_L data_reg (.CLK(clk),
    .D(d),
    .QN(q_n),
    .SE(scan_en),
    .SI(scan_in));
  INVx1_ASAP7_75t_L out_inv (.A(q_n),
    .Y(q));
  SDFHx1_ASAP7_75t_L spare_0_flop_a (.CLK(clk),
    .D(spare_0_lo),
    .QN(spare_0_flop_a_qn),
    .SE(scan_en),
    .SI(q_n));
  BUFx2_ASAP7_75t_L hold1 (.A(spare_0_flop_a_qn),
    .Y(link));
  SDFHx1_ASAP7_75t_L last_reg (.CLK(clk),
    .D(d),
    .QN(scan_out),
    .SE(scan_en),
    .SI(link));
  NAND2x1_ASAP7_75t_L spare_0_nand2 (.A(spare_0_hi),
    .B(spare_0_hi),
    .Y());
  TIEHIx1_ASAP7_75t_L spare_0_tie_hi (.H(spare_0_hi));
  TIELOx1_ASAP7_75t_L spare_0_tie_lo (.L(spare_0_lo));
endmodule
