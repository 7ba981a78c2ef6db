// DPD pair force, one pair per cycle at a fixed latency of PIPE_DEPTH cycles, with no stall.
// Stage 1 registers the operands straight from the tile's muxes. Each multiply takes two
// stages, a registered carry-save pair and then the add that also rounds to nearest even;
// a rounded value that feeds a later add or multiply is passed on as quotient and round-up
// bit, and the bit joins there. A pair outside the fine cutoff leaves with zero force.
module pfe_force_pipe
  import pfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [79:0]       a_ij,
  input  logic [7:0]        gamma,
  input  logic [7:0]        sigma,
  input  logic [23:0]       step,
  input  logic              in_valid,
  input  logic [3:0]        in_entry,
  input  logic [$clog2(NUM_SLOTS)-1:0] in_slot,
  input  logic [121:0]      in_home,
  input  logic [121:0]      in_cand,
  output logic              out_valid,
  output logic [3:0]        out_entry,
  output logic [$clog2(NUM_SLOTS)-1:0] out_slot,
  output logic [62:0]       out_force
);

  localparam int PIPE_DEPTH = 15;
  localparam int SLOT_W = $clog2(NUM_SLOTS);
  localparam int TAG_W = 4 + SLOT_W;

  // valid chain and stage clocks
  logic [PIPE_DEPTH:1] valid;
  logic [PIPE_DEPTH:1] stage_load;
  logic [PIPE_DEPTH:1] stage_clk;

  assign stage_load = {valid[PIPE_DEPTH-1:1], in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= stage_load;
    end
  end

  // Every stage register is clocked only when a pair enters it. Reset opens the
  // gates so that the output register takes its reset.
  for (genvar stage = 1; stage <= PIPE_DEPTH; stage++) begin : g_stage_gate
    pfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_load[stage] | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // stage 1: operands
  logic [47:0] s1_home_position;
  logic [47:0] s1_cand_position;
  logic [47:0] s1_home_velocity;
  logic [47:0] s1_cand_velocity;
  logic [1:0]  s1_home_type;
  logic [1:0]  s1_cand_type;
  logic [23:0] s1_home_id;
  logic [23:0] s1_cand_id;
  logic [TAG_W-1:0] s1_tag;

  always_ff @(posedge stage_clk[1]) begin
    s1_tag <= {in_entry, in_slot};
    s1_home_position <= in_home[POS_LSB +: 48];
    s1_cand_position <= in_cand[POS_LSB +: 48];
    s1_home_velocity <= in_home[VEL_LSB +: 48];
    s1_cand_velocity <= in_cand[VEL_LSB +: 48];
    s1_home_type <= in_home[TYPE_LSB +: 2];
    s1_cand_type <= in_cand[TYPE_LSB +: 2];
    s1_home_id <= in_home[ID_LSB +: ID_W];
    s1_cand_id <= in_cand[ID_LSB +: ID_W];
  end

  // stage 2: differences
  // Positions differ modulo 2^16. A pair is near on an axis when the difference
  // lies in -4096..4095; only then can it pass the cutoff, so 13 bits are kept.
  logic [2:0][15:0] position_difference;
  logic [2:0][16:0] velocity_difference;
  logic [2:0]       axis_near;

  for (genvar axis = 0; axis < 3; axis++) begin : g_difference
    assign position_difference[axis] = s1_home_position[16*axis +: 16] - s1_cand_position[16*axis +: 16];
    assign velocity_difference[axis] = {s1_home_velocity[16*axis+15], s1_home_velocity[16*axis +: 16]}
                                     - {s1_cand_velocity[16*axis+15], s1_cand_velocity[16*axis +: 16]};
    assign axis_near[axis] = (position_difference[axis][15:12] == 4'b0000)
                           | (position_difference[axis][15:12] == 4'b1111);
  end

  // Values that pass through stages unchanged are held inverted in every other
  // stage (names ending in _n). The kit's flops have only an inverted output, so
  // each register then loads straight from the previous one with no inverter.
  logic [2:0][12:0] s2_d;
  logic [2:0][16:0] s2_dv;
  logic             s2_near;
  logic [3:0]       s2_types_n;
  logic [TAG_W-1:0] s2_tag_n;

  always_ff @(posedge stage_clk[2]) begin
    s2_tag_n <= ~s1_tag;
    s2_d[0] <= position_difference[0][12:0];
    s2_d[1] <= position_difference[1][12:0];
    s2_d[2] <= position_difference[2][12:0];
    s2_dv <= velocity_difference;
    s2_near <= &axis_near;
    s2_types_n <= ~{s1_home_type, s1_cand_type};
  end

  // random term, stages 2 to 8
  logic [11:0] s8_theta;

  pfe_pair_hash u_hash (
    .stage_clk(stage_clk[8:2]),
    .home_id  (s1_home_id),
    .cand_id  (s1_cand_id),
    .step     (step),
    .theta    (s8_theta)
  );

  // stage 3: carry-save d^2 and d * dv; the dot rounding bias rides on axis 0
  logic [2:0][25:0] s3_square_sum;
  logic [2:0][25:0] s3_square_carry;
  logic [2:0][29:0] s3_dot_sum;
  logic [2:0][29:0] s3_dot_carry;

  for (genvar axis = 0; axis < 3; axis++) begin : g_pair_products
    // ZERO as printed by tests/pipe/square_zero_bits.py
    pfe_square_csa #(
      .D_W     (13),
      .D_SIGNED(1'b1),
      .W       (26),
      .ZERO    ({26'h1800000, 26'h2})
    ) u_square (
      .clk  (stage_clk[3]),
      .d    (s2_d[axis]),
      .sum  (s3_square_sum[axis]),
      .carry(s3_square_carry[axis])
    );

    pfe_mul_csa #(
      .A_W     (17),
      .A_SIGNED(1'b1),
      .B_W     (13),
      .B_SIGNED(1'b1),
      .W       (30),
      .BIAS    (axis == 0 ? 64'd32768 : 64'd0)
    ) u_dot (
      .clk        (stage_clk[3]),
      .a          (s2_dv[axis]),
      .a_increment(1'b0),
      .b          (s2_d[axis]),
      .sum        (s3_dot_sum[axis]),
      .carry      (s3_dot_carry[axis])
    );
  end

  logic [2:0][12:0] s3_d_n;
  logic             s3_near_n;
  logic [3:0]       s3_types;
  logic [TAG_W-1:0] s3_tag;

  always_ff @(posedge stage_clk[3]) begin
    s3_tag <= ~s2_tag_n;
    s3_d_n <= ~s2_d;
    s3_near_n <= ~s2_near;
    s3_types <= ~s2_types_n;
  end

  // stage 4: r^2, fine cutoff, dot rounding
  // r^2 is at most 3 * 2^24 for near pairs. |dot| < 2^12 * sqrt(3) * 65535 < 2^29
  // inside the cutoff, so the dot sum is kept modulo 2^30.
  logic [25:0] radius_square;
  logic [29:0] dot_biased;

  assign radius_square = s3_square_sum[0] + s3_square_carry[0]
                       + s3_square_sum[1] + s3_square_carry[1]
                       + s3_square_sum[2] + s3_square_carry[2];
  assign dot_biased = s3_dot_sum[0] + s3_dot_carry[0]
                    + s3_dot_sum[1] + s3_dot_carry[1]
                    + s3_dot_sum[2] + s3_dot_carry[2];

  logic [4:0]       s4_segment;
  logic [10:0]      s4_fraction;
  logic             s4_cut;
  logic [13:0]      s4_dot_quotient;
  logic             s4_dot_tie;
  logic [2:0][12:0] s4_d;
  logic [3:0]       s4_types_n;
  logic [TAG_W-1:0] s4_tag_n;

  always_ff @(posedge stage_clk[4]) begin
    s4_tag_n <= ~s3_tag;
    s4_segment <= radius_square[23:19];
    s4_fraction <= radius_square[18:8];
    s4_cut <= !s3_near_n & (radius_square[25:24] == 2'd0);
    s4_dot_quotient <= dot_biased[29:16];
    s4_dot_tie <= dot_biased[15:0] == 16'd0;
    s4_d <= ~s3_d_n;
    s4_types_n <= ~s3_types;
  end

  // stage 5: w/r table, carry-save delta * fraction
  logic [14:0] table_base;
  logic [12:0] table_delta;
  logic [13:0] dots;

  pfe_wr_table u_wr_table (
    .segment(s4_segment),
    .base   (table_base),
    .delta  (table_delta)
  );

  assign dots = {s4_dot_quotient[13:1], s4_dot_quotient[0] & !s4_dot_tie};

  // The product is below 2^24; 26 bits keep bits 25:11 of sum and carry
  // congruent to the 15-bit quotient that stage 6 subtracts.
  logic [25:0] s5_weight_sum;
  logic [25:0] s5_weight_carry;

  pfe_mul_csa #(
    .A_W     (13),
    .A_SIGNED(1'b0),
    .B_W     (11),
    .B_SIGNED(1'b0),
    .W       (26)
  ) u_weight_product (
    .clk        (stage_clk[5]),
    .a          (table_delta),
    .a_increment(1'b0),
    .b          (s4_fraction),
    .sum        (s5_weight_sum),
    .carry      (s5_weight_carry)
  );

  logic [14:0]      s5_base;
  logic [13:0]      s5_dots;
  logic             s5_cut_n;
  logic [2:0][12:0] s5_d_n;
  logic [3:0]       s5_types;
  logic [TAG_W-1:0] s5_tag;

  always_ff @(posedge stage_clk[5]) begin
    s5_tag <= ~s4_tag_n;
    s5_base <= table_base;
    s5_dots <= dots;
    s5_cut_n <= ~s4_cut;
    s5_d_n <= ~s4_d;
    s5_types <= ~s4_types_n;
  end

  // stage 6: w/r = base - rne(delta * fraction, 11), Q4.12
  // The quotient is subtracted as its two carry-save halves and the carry out of
  // bits 10:0, so that no full-width add comes before the subtraction.
  logic [11:0] weight_low;
  logic        weight_bit11;
  logic        weight_round;
  logic [14:0] weight;

  assign weight_low = {1'b0, s5_weight_sum[10:0]} + {1'b0, s5_weight_carry[10:0]};
  assign weight_bit11 = s5_weight_sum[11] ^ s5_weight_carry[11] ^ weight_low[11];
  assign weight_round = weight_low[10] & (weight_bit11 | (|weight_low[9:0]));
  assign weight = s5_base
                - s5_weight_sum[25:11]
                - s5_weight_carry[25:11]
                - {14'd0, weight_low[11]}
                - {14'd0, weight_round};

  logic [14:0]      s6_weight;
  logic [13:0]      s6_dots_n;
  logic             s6_cut;
  logic [2:0][12:0] s6_d;
  logic [3:0]       s6_types_n;
  logic [TAG_W-1:0] s6_tag_n;

  always_ff @(posedge stage_clk[6]) begin
    s6_tag_n <= ~s5_tag;
    s6_weight <= weight;
    s6_dots_n <= ~s5_dots;
    s6_cut <= ~s5_cut_n;
    s6_d <= ~s5_d_n;
    s6_types_n <= ~s5_types;
  end

  // stage 7: carry-save (w/r)^2
  logic [28:0] s7_square_sum;
  logic [28:0] s7_square_carry;

  pfe_square_csa #(
    .D_W     (15),
    .D_SIGNED(1'b0),
    .W       (29)
  ) u_weight_square (
    .clk  (stage_clk[7]),
    .d    (s6_weight),
    .sum  (s7_square_sum),
    .carry(s7_square_carry)
  );

  logic [14:0]      s7_weight_n;
  logic [13:0]      s7_dots;
  logic             s7_cut_n;
  logic [2:0][12:0] s7_d_n;
  logic [3:0]       s7_types;
  logic [TAG_W-1:0] s7_tag;

  always_ff @(posedge stage_clk[7]) begin
    s7_tag <= ~s6_tag_n;
    s7_weight_n <= ~s6_weight;
    s7_dots <= ~s6_dots_n;
    s7_cut_n <= ~s6_cut;
    s7_d_n <= ~s6_d;
    s7_types <= ~s6_types_n;
  end

  // stage 8: (w/r)^2 >> 12 as quotient and round-up bit
  logic [28:0] weight_square;

  assign weight_square = s7_square_sum + s7_square_carry;

  logic [16:0]      s8_weight_square;
  logic             s8_weight_square_round;
  logic [14:0]      s8_weight;
  logic [13:0]      s8_dots_n;
  logic             s8_cut;
  logic [2:0][12:0] s8_d;
  logic [3:0]       s8_types_n;
  logic [TAG_W-1:0] s8_tag_n;

  always_ff @(posedge stage_clk[8]) begin
    s8_tag_n <= ~s7_tag;
    s8_weight_square <= weight_square[28:12];
    s8_weight_square_round <= weight_square[11] & (weight_square[12] | (|weight_square[10:0]));
    s8_weight <= ~s7_weight_n;
    s8_dots_n <= ~s7_dots;
    s8_cut <= ~s7_cut_n;
    s8_d <= ~s7_d_n;
    s8_types_n <= ~s7_types;
  end

  // stage 9: carry-save gamma * wr2 and sigma * theta
  logic [24:0] s9_gamma_sum;
  logic [24:0] s9_gamma_carry;
  logic [19:0] s9_sigma_sum;
  logic [19:0] s9_sigma_carry;

  pfe_mul_csa #(
    .A_W      (17),
    .A_SIGNED (1'b0),
    .B_W      (8),
    .B_SIGNED (1'b0),
    .W        (25),
    .INCREMENT(1'b1)
  ) u_gamma_product (
    .clk        (stage_clk[9]),
    .a          (s8_weight_square),
    .a_increment(s8_weight_square_round),
    .b          (gamma),
    .sum        (s9_gamma_sum),
    .carry      (s9_gamma_carry)
  );

  pfe_mul_csa #(
    .A_W     (12),
    .A_SIGNED(1'b1),
    .B_W     (8),
    .B_SIGNED(1'b0),
    .W       (20)
  ) u_sigma_product (
    .clk        (stage_clk[9]),
    .a          (s8_theta),
    .a_increment(1'b0),
    .b          (sigma),
    .sum        (s9_sigma_sum),
    .carry      (s9_sigma_carry)
  );

  logic [14:0]      s9_weight_n;
  logic [13:0]      s9_dots;
  logic             s9_cut_n;
  logic [2:0][12:0] s9_d_n;
  logic [3:0]       s9_types;
  logic [TAG_W-1:0] s9_tag;

  always_ff @(posedge stage_clk[9]) begin
    s9_tag <= ~s8_tag_n;
    s9_weight_n <= ~s8_weight;
    s9_dots <= ~s8_dots_n;
    s9_cut_n <= ~s8_cut;
    s9_d_n <= ~s8_d;
    s9_types <= ~s8_types_n;
  end

  // stage 10: gw = rne(gamma * wr2, 8), sw = rne(sigma * theta, 4), as quotient and round-up bit
  logic [24:0] gamma_product;
  logic [19:0] sigma_product;

  assign gamma_product = s9_gamma_sum + s9_gamma_carry;
  assign sigma_product = s9_sigma_sum + s9_sigma_carry;

  // a_ij of the type pair; pairs 00 01 02 03 11 12 13 22 23 33
  logic [7:0] pair_a;

  always_comb begin
    case (s9_types)
      4'b0000: pair_a = a_ij[7:0];
      4'b0001: pair_a = a_ij[15:8];
      4'b0100: pair_a = a_ij[15:8];
      4'b0010: pair_a = a_ij[23:16];
      4'b1000: pair_a = a_ij[23:16];
      4'b0011: pair_a = a_ij[31:24];
      4'b1100: pair_a = a_ij[31:24];
      4'b0101: pair_a = a_ij[39:32];
      4'b0110: pair_a = a_ij[47:40];
      4'b1001: pair_a = a_ij[47:40];
      4'b0111: pair_a = a_ij[55:48];
      4'b1101: pair_a = a_ij[55:48];
      4'b1010: pair_a = a_ij[63:56];
      4'b1011: pair_a = a_ij[71:64];
      4'b1110: pair_a = a_ij[71:64];
      4'b1111: pair_a = a_ij[79:72];
    endcase
  end

  logic [16:0]      s10_gamma_weight;
  logic             s10_gamma_weight_round;
  logic [15:0]      s10_sigma_theta;
  logic             s10_sigma_theta_round;
  logic [14:0]      s10_weight;
  logic [13:0]      s10_dots_n;
  logic             s10_cut;
  logic [2:0][12:0] s10_d;
  logic [7:0]       s10_pair_a;
  logic [TAG_W-1:0] s10_tag_n;

  always_ff @(posedge stage_clk[10]) begin
    s10_tag_n <= ~s9_tag;
    s10_gamma_weight <= gamma_product[24:8];
    s10_gamma_weight_round <= gamma_product[7] & (gamma_product[8] | (|gamma_product[6:0]));
    s10_sigma_theta <= sigma_product[19:4];
    s10_sigma_theta_round <= sigma_product[3] & (sigma_product[4] | (|sigma_product[2:0]));
    s10_weight <= ~s9_weight_n;
    s10_dots_n <= ~s9_dots;
    s10_cut <= ~s9_cut_n;
    s10_d <= ~s9_d_n;
    s10_pair_a <= pair_a;
  end

  // stage 11: carry-save gw * dots, sw * w/r and a_ij * w/r (with its rounding bias)
  // Inside the cutoff |gw * dots| < 1.12e8 < 2^27 (largest just above r^2 = 2^19),
  // so the dissipative product is kept modulo 2^28.
  logic [27:0] s11_dissipative_sum;
  logic [27:0] s11_dissipative_carry;
  logic [30:0] s11_random_sum;
  logic [30:0] s11_random_carry;
  logic [22:0] s11_conservative_sum;
  logic [22:0] s11_conservative_carry;

  pfe_mul_csa #(
    .A_W      (17),
    .A_SIGNED (1'b0),
    .B_W      (14),
    .B_SIGNED (1'b1),
    .W        (28),
    .INCREMENT(1'b1)
  ) u_dissipative_product (
    .clk        (stage_clk[11]),
    .a          (s10_gamma_weight),
    .a_increment(s10_gamma_weight_round),
    .b          (~s10_dots_n),
    .sum        (s11_dissipative_sum),
    .carry      (s11_dissipative_carry)
  );

  pfe_mul_csa #(
    .A_W      (16),
    .A_SIGNED (1'b1),
    .B_W      (15),
    .B_SIGNED (1'b0),
    .W        (31),
    .INCREMENT(1'b1)
  ) u_random_product (
    .clk        (stage_clk[11]),
    .a          (s10_sigma_theta),
    .a_increment(s10_sigma_theta_round),
    .b          (s10_weight),
    .sum        (s11_random_sum),
    .carry      (s11_random_carry)
  );

  pfe_mul_csa #(
    .A_W     (15),
    .A_SIGNED(1'b0),
    .B_W     (8),
    .B_SIGNED(1'b0),
    .W       (23),
    .BIAS    (64'd128)
  ) u_conservative_product (
    .clk        (stage_clk[11]),
    .a          (s10_weight),
    .a_increment(1'b0),
    .b          (s10_pair_a),
    .sum        (s11_conservative_sum),
    .carry      (s11_conservative_carry)
  );

  logic             s11_cut_n;
  logic [2:0][12:0] s11_d_n;
  logic [TAG_W-1:0] s11_tag;

  always_ff @(posedge stage_clk[11]) begin
    s11_tag <= ~s10_tag_n;
    s11_cut_n <= ~s10_cut;
    s11_d_n <= ~s10_d;
  end

  // stage 12: the three terms of the coefficient
  logic [27:0] dissipative_product;
  logic [30:0] random_product;
  logic [22:0] conservative_biased;

  assign dissipative_product = s11_dissipative_sum + s11_dissipative_carry;
  assign random_product = s11_random_sum + s11_random_carry;
  assign conservative_biased = s11_conservative_sum + s11_conservative_carry;

  logic [19:0]      s12_dissipative;
  logic             s12_dissipative_round;
  logic [18:0]      s12_random;
  logic             s12_random_round;
  logic [14:0]      s12_conservative;
  logic             s12_cut;
  logic [2:0][12:0] s12_d;
  logic [TAG_W-1:0] s12_tag_n;

  always_ff @(posedge stage_clk[12]) begin
    s12_tag_n <= ~s11_tag;
    s12_dissipative <= dissipative_product[27:8];
    s12_dissipative_round <= dissipative_product[7] & (dissipative_product[8] | (|dissipative_product[6:0]));
    s12_random <= random_product[30:12];
    s12_random_round <= random_product[11] & (random_product[12] | (|random_product[10:0]));
    s12_conservative <= {conservative_biased[22:9], conservative_biased[8] & (|conservative_biased[7:0])};
    s12_cut <= ~s11_cut_n;
    s12_d <= ~s11_d_n;
  end

  // stage 13: coefficient, Q4, zero outside the cutoff
  // |coefficient| < 6.1e5 < 2^20 inside the cutoff, so 21 bits hold it.
  logic signed [20:0] coefficient;

  assign coefficient = $signed({6'd0, s12_conservative})
                     - $signed(s12_dissipative)
                     - $signed({20'd0, s12_dissipative_round})
                     + $signed(s12_random)
                     + $signed({20'd0, s12_random_round});

  logic [20:0]      s13_coefficient;
  logic [2:0][12:0] s13_d_n;
  logic [TAG_W-1:0] s13_tag;

  always_ff @(posedge stage_clk[13]) begin
    s13_tag <= ~s12_tag_n;
    if (s12_cut) begin
      s13_coefficient <= coefficient;
    end else begin
      s13_coefficient <= '0;
    end
    s13_d_n <= ~s12_d;
  end

  // stage 14: carry-save coefficient * d + 128, modulo 2^29
  // Bits 28:8 of the rounded product are the wrapped 21-bit force, so no higher
  // product bit is kept.
  logic [2:0][28:0] s14_force_sum;
  logic [2:0][28:0] s14_force_carry;

  for (genvar axis = 0; axis < 3; axis++) begin : g_force_products
    pfe_mul_csa #(
      .A_W     (21),
      .A_SIGNED(1'b1),
      .B_W     (13),
      .B_SIGNED(1'b1),
      .W       (29),
      .BIAS    (64'd128)
    ) u_force_product (
      .clk        (stage_clk[14]),
      .a          (s13_coefficient),
      .a_increment(1'b0),
      .b          (~s13_d_n[axis]),
      .sum        (s14_force_sum[axis]),
      .carry      (s14_force_carry[axis])
    );
  end

  logic [TAG_W-1:0] s14_tag_n;

  always_ff @(posedge stage_clk[14]) begin
    s14_tag_n <= ~s13_tag;
  end

  // stage 15: rounded, wrapped force
  logic [2:0][28:0] force_biased;
  logic [2:0][20:0] force_rounded;

  for (genvar axis = 0; axis < 3; axis++) begin : g_force_round
    assign force_biased[axis] = s14_force_sum[axis] + s14_force_carry[axis];
    assign force_rounded[axis] = {force_biased[axis][28:9], force_biased[axis][8] & (|force_biased[axis][7:0])};
  end

  always_ff @(posedge stage_clk[15]) begin
    if (!rst_n) begin
      out_entry <= '0;
      out_slot <= '0;
      out_force <= '0;
    end else begin
      out_entry <= ~s14_tag_n[TAG_W-1:SLOT_W];
      out_slot <= ~s14_tag_n[SLOT_W-1:0];
      out_force <= force_rounded;
    end
  end

  assign out_valid = valid[PIPE_DEPTH];

endmodule
