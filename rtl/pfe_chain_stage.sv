// Chain stage of a tile: the input register at ch_in, the output register at
// ch_out, record decode and the batch parameters. A record moves from the input
// register to the output register in one cycle and the chain never stalls.
// PARAM leaves with its index plus one, and the index it arrived with is the
// tile number, so the eight copies of one netlist number themselves.
module pfe_chain_stage
  import pfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                ch_in_valid,
  input  logic [1:0]          ch_in_kind,
  input  logic [INDEX_W-1:0]  ch_in_index,
  input  logic [BEAD_W-1:0]   ch_in_bead,

  output logic                ch_out_valid,
  output logic [1:0]          ch_out_kind,
  output logic [INDEX_W-1:0]  ch_out_index,
  output logic [BEAD_W-1:0]   ch_out_bead,

  output logic                param_valid,
  output logic                load_valid,
  output logic [3:0]          load_entry,
  output logic                cand_valid,
  output logic                flush_valid,
  output logic [INDEX_W-1:0]  record_index,
  output logic [BEAD_W-1:0]   record_bead,

  output logic [2:0]          tile_number,
  output logic [79:0]         a_ij,
  output logic [7:0]          gamma,
  output logic [7:0]          sigma,
  output logic [STEP_W-1:0]   step
);

  // input register
  logic                in_valid;
  logic [1:0]          in_kind;
  logic [INDEX_W-1:0]  in_index;
  logic [BEAD_W-1:0]   in_bead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_kind <= KIND_PARAM;
    end else begin
      in_valid <= ch_in_valid;
      in_kind <= ch_in_kind;
    end
  end

  always_ff @(posedge clk) begin
    in_index <= ch_in_index;
    in_bead <= ch_in_bead;
  end

  // decode
  logic is_param;
  logic is_load;

  assign is_param = in_valid & (in_kind == KIND_PARAM);
  assign is_load = in_valid & (in_kind == KIND_LOAD);

  assign param_valid = is_param;
  assign load_valid = is_load & (in_index[6:4] == tile_number);
  assign load_entry = in_index[3:0];
  assign cand_valid = in_valid & (in_kind == KIND_CAND);
  assign flush_valid = in_valid & (in_kind == KIND_FLUSH);
  assign record_index = in_index;
  assign record_bead = in_bead;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_out_valid <= 1'b0;
      ch_out_kind <= KIND_PARAM;
    end else begin
      ch_out_valid <= in_valid;
      ch_out_kind <= in_kind;
    end
  end

  always_ff @(posedge clk) begin
    ch_out_index <= is_param ? in_index + 1'b1 : in_index;
    ch_out_bead <= in_bead;
  end

  // batch parameters
  logic param_clock;

  pfe_clock_gate u_param_gate (
    .clk        (clk),
    .enable     (is_param | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (param_clock)
  );

  always_ff @(posedge param_clock) begin
    tile_number <= in_index[2:0];
    a_ij <= in_bead[PARAM_A_LSB +: 80];
    gamma <= in_bead[PARAM_GAMMA_LSB +: 8];
    sigma <= in_bead[PARAM_SIGMA_LSB +: 8];
    step <= in_bead[PARAM_STEP_LSB +: STEP_W];
  end

endmodule
