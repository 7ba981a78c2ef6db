// Random term of the pair force: the 32-bit hash of the step and both bead IDs, one half
// round (an add, an xor and a rotation) per stage. Stage 2 forms the first add for both
// orders of the IDs beside their comparison, which makes the hash symmetric in the IDs.
// The second half of the last round does not reach c, so theta is ready in stage 8.
module pfe_pair_hash (
  input  logic [8:2]  stage_clk,
  input  logic [23:0] home_id,
  input  logic [23:0] cand_id,
  input  logic [23:0] step,
  output logic [11:0] theta
);

  localparam logic [31:0] HASH_A = 32'h9E3779B9;
  localparam logic [31:0] HASH_B = 32'h85EBCA6B;
  localparam logic [31:0] HASH_C = 32'hC2B2AE35;

  // stage 2: ordered IDs and the first add
  logic        home_lower;
  logic [31:0] sum_home_low;
  logic [31:0] sum_cand_low;
  logic [31:0] a_round1;
  logic [23:0] high_id;
  logic [31:0] c_start;
  logic [31:0] c_mixed1;

  assign home_lower = home_id < cand_id;
  assign sum_home_low = ({8'd0, home_id} ^ HASH_A) + ({8'd0, cand_id} ^ HASH_B);
  assign sum_cand_low = ({8'd0, cand_id} ^ HASH_A) + ({8'd0, home_id} ^ HASH_B);
  assign a_round1 = home_lower ? sum_home_low : sum_cand_low;
  assign high_id = home_lower ? cand_id : home_id;
  assign c_start = {8'd0, step} ^ HASH_C;
  assign c_mixed1 = c_start ^ a_round1;

  // With 24-bit IDs the top byte of the first add is 0x23 or 0x24, so bits 31:27
  // of a, and bits 31:27 of c ^ a (15:11 after the rotation), are constants.
  localparam logic [4:0] A_TOP = 5'b00100;
  localparam logic [4:0] C_TOP = HASH_C[31:27] ^ A_TOP;

  logic [26:0] s2_a_low;
  logic [23:0] s2_high_id;
  logic [15:0] s2_c_high;
  logic [10:0] s2_c_low;
  logic [31:0] s2_a;
  logic [31:0] s2_c;

  always_ff @(posedge stage_clk[2]) begin
    s2_a_low <= a_round1[26:0];
    s2_high_id <= high_id;
    s2_c_high <= c_mixed1[15:0];
    s2_c_low <= c_mixed1[26:16];
  end

  assign s2_a = {A_TOP, s2_a_low};
  assign s2_c = {s2_c_high, C_TOP, s2_c_low};

  // stage 3: b += c, a = rotl(a ^ b, 12)
  logic [31:0] b_round1;
  logic [31:0] a_mixed1;

  assign b_round1 = ({8'd0, s2_high_id} ^ HASH_B) + s2_c;
  assign a_mixed1 = s2_a ^ b_round1;

  // A word that only passes a stage is held inverted there (names ending in _n),
  // so that it loads from the inverted output of the kit's flops.
  logic [31:0] s3_a;
  logic [31:0] s3_b;
  logic [15:0] s3_c_high_n;
  logic [10:0] s3_c_low_n;
  logic [31:0] s3_c;

  always_ff @(posedge stage_clk[3]) begin
    s3_a <= {a_mixed1[19:0], a_mixed1[31:20]};
    s3_b <= b_round1;
    s3_c_high_n <= ~s2_c_high;
    s3_c_low_n <= ~s2_c_low;
  end

  assign s3_c = {~s3_c_high_n, C_TOP, ~s3_c_low_n};

  // stage 4: a += b, c = rotl(c ^ a, 16)
  logic [31:0] a_round2;
  logic [31:0] c_mixed2;

  assign a_round2 = s3_a + s3_b;
  assign c_mixed2 = s3_c ^ a_round2;

  logic [31:0] s4_a;
  logic [31:0] s4_b_n;
  logic [31:0] s4_c;

  always_ff @(posedge stage_clk[4]) begin
    s4_a <= a_round2;
    s4_b_n <= ~s3_b;
    s4_c <= {c_mixed2[15:0], c_mixed2[31:16]};
  end

  // stage 5: b += c, a = rotl(a ^ b, 12)
  logic [31:0] b_round2;
  logic [31:0] a_mixed2;

  assign b_round2 = ~s4_b_n + s4_c;
  assign a_mixed2 = s4_a ^ b_round2;

  logic [31:0] s5_a;
  logic [31:0] s5_b;
  logic [31:0] s5_c_n;

  always_ff @(posedge stage_clk[5]) begin
    s5_a <= {a_mixed2[19:0], a_mixed2[31:20]};
    s5_b <= b_round2;
    s5_c_n <= ~s4_c;
  end

  // stage 6: a += b, c = rotl(c ^ a, 16)
  logic [31:0] a_round3;
  logic [31:0] c_mixed3;

  assign a_round3 = s5_a + s5_b;
  assign c_mixed3 = ~s5_c_n ^ a_round3;

  logic [31:0] s6_a;
  logic [31:0] s6_b_n;
  logic [31:0] s6_c;

  always_ff @(posedge stage_clk[6]) begin
    s6_a <= a_round3;
    s6_b_n <= ~s5_b;
    s6_c <= {c_mixed3[15:0], c_mixed3[31:16]};
  end

  // stage 7: b += c, a = rotl(a ^ b, 12)
  logic [31:0] b_round3;
  logic [31:0] a_mixed3;

  assign b_round3 = ~s6_b_n + s6_c;
  assign a_mixed3 = s6_a ^ b_round3;

  // Only bits 27:16 of the last c are used, so a and b keep 28 bits and c keeps 12.
  logic [27:0] s7_a;
  logic [27:0] s7_b;
  logic [11:0] s7_c_n;

  always_ff @(posedge stage_clk[7]) begin
    s7_a <= {a_mixed3[15:0], a_mixed3[31:20]};
    s7_b <= b_round3[27:0];
    s7_c_n <= ~s6_c[27:16];
  end

  // stage 8: a += b, c = rotl(c ^ a, 16), theta = c[11:0]
  logic [27:0] a_round4;

  assign a_round4 = s7_a + s7_b;

  always_ff @(posedge stage_clk[8]) begin
    theta <= ~s7_c_n ^ a_round4[27:16];
  end

endmodule
