// Force merge: eight return FIFOs into the force store.
// When every head is a PARTIAL of one candidate, all eight pop together, and
// their forces are reduced to carry-save form and then added in the next
// stage. UNLOAD heads pop one at a time, lowest tile first. A pop waits while
// either of the next two stages holds a record for the same bank.
module pfe_merge (
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic                                              scan_en,
  input  logic [pfe_pkg::NUM_TILES-1:0]                     rt_valid,
  output logic [pfe_pkg::NUM_TILES-1:0]                     rt_ready,
  input  logic [pfe_pkg::NUM_TILES-1:0]                     rt_kind,
  input  logic [pfe_pkg::NUM_TILES-1:0][pfe_pkg::INDEX_W-1:0]  rt_index,
  input  logic [pfe_pkg::NUM_TILES-1:0][pfe_pkg::FORCE3_W-1:0] rt_force,
  input  logic [pfe_pkg::NUM_TILES-1:0][pfe_pkg::PAIRS_W-1:0]  rt_pairs,
  output logic [pfe_pkg::NUM_TILES-1:0]                     credit_return,
  output logic                                              add_valid,
  output logic [pfe_pkg::INDEX_W-1:0]                       add_index,
  output logic [pfe_pkg::FORCE3_W-1:0]                      add_value,
  output logic [7:0]                                        pairs_add,
  output logic                                              partial_merged,
  output logic                                              unload_written,
  output logic                                              idle
);

  import pfe_pkg::*;

  function automatic logic [FORCE_W-1:0] csa_sum(logic [FORCE_W-1:0] a, logic [FORCE_W-1:0] b,
                                                 logic [FORCE_W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [FORCE_W-1:0] csa_carry(logic [FORCE_W-1:0] a, logic [FORCE_W-1:0] b,
                                                   logic [FORCE_W-1:0] c);
    logic [FORCE_W-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[FORCE_W-2:0], 1'b0};
  endfunction

  logic [NUM_TILES-1:0]               head_valid;
  logic [NUM_TILES-1:0]               head_kind;
  logic [NUM_TILES-1:0][INDEX_W-1:0]  head_index;
  logic [NUM_TILES-1:0][FORCE3_W-1:0] head_force;
  logic [NUM_TILES-1:0][PAIRS_W-1:0]  head_pairs;
  logic [NUM_TILES-1:0]               pop;
  logic [NUM_TILES-1:0]               bank_busy_head;
  logic [NUM_TILES-1:0]               eligible;
  logic [NUM_TILES-1:0]               unload_select;
  logic                               all_partial;
  logic                               partial_pop;
  logic                               unload_pop;
  logic                               any_pop;
  logic [FORCE3_W-1:0]                unload_force;
  logic [INDEX_W-1:0]                 unload_index;
  logic [7:0]                         partial_pairs;
  logic [FORCE3_W-1:0]                tree_sum;
  logic [FORCE3_W-1:0]                tree_carry;

  logic                reduce_valid;
  logic                reduce_unload;
  logic [INDEX_W-1:0]  reduce_index;
  logic [FORCE3_W-1:0] reduce_sum;
  logic [FORCE3_W-1:0] reduce_carry;
  logic [7:0]          reduce_pairs;
  logic                reduce_clock;
  logic                request_unload;
  logic                request_clock;
  logic                capture_valid;
  logic                capture_unload;
  logic                write_valid;
  logic                write_unload;

  // return FIFOs
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_fifo
    pfe_return_fifo u_fifo (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .rt_valid     (rt_valid[t]),
      .rt_ready     (rt_ready[t]),
      .rt_kind      (rt_kind[t]),
      .rt_index     (rt_index[t]),
      .rt_force     (rt_force[t]),
      .rt_pairs     (rt_pairs[t]),
      .pop          (pop[t]),
      .head_valid   (head_valid[t]),
      .head_kind    (head_kind[t]),
      .head_index   (head_index[t]),
      .head_force   (head_force[t]),
      .head_pairs   (head_pairs[t]),
      .credit_return(credit_return[t])
    );

    assign bank_busy_head[t] = (reduce_valid && (reduce_index[2:0] == head_index[t][2:0])) ||
                               (add_valid && (add_index[2:0] == head_index[t][2:0]));
    assign eligible[t] = head_valid[t] && (head_kind[t] == RT_UNLOAD) && !bank_busy_head[t];
  end

  // pop selection
  assign all_partial = &(head_valid & ~head_kind);
  assign partial_pop = all_partial && !bank_busy_head[0];
  assign unload_select = eligible & (~eligible + NUM_TILES'(1));
  assign unload_pop = |unload_select;
  assign any_pop = partial_pop || unload_pop;
  assign pop = {NUM_TILES{partial_pop}} | unload_select;

  // The reduction runs on the unmasked heads, beside the pop decision, so
  // the bank-busy check is not on the path into the carry-save adders.
  always_comb begin
    unload_force = '0;
    unload_index = '0;
    partial_pairs = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      if (unload_select[t]) begin
        unload_force = unload_force | head_force[t];
        unload_index = unload_index | head_index[t];
      end
      partial_pairs = partial_pairs + 8'(head_pairs[t]);
    end
  end

  // eight operands to carry-save form, per axis
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [FORCE_W-1:0] operand [8];
    logic [FORCE_W-1:0] s1;
    logic [FORCE_W-1:0] c1;
    logic [FORCE_W-1:0] s2;
    logic [FORCE_W-1:0] c2;
    logic [FORCE_W-1:0] s3;
    logic [FORCE_W-1:0] c3;
    logic [FORCE_W-1:0] s4;
    logic [FORCE_W-1:0] c4;
    logic [FORCE_W-1:0] s5;
    logic [FORCE_W-1:0] c5;
    logic [FORCE_W-1:0] s6;
    logic [FORCE_W-1:0] c6;

    for (genvar t = 0; t < 8; t++) begin : g_operand
      assign operand[t] = head_force[t][FORCE_W*axis +: FORCE_W];
    end

    assign s1 = csa_sum(operand[0], operand[1], operand[2]);
    assign c1 = csa_carry(operand[0], operand[1], operand[2]);
    assign s2 = csa_sum(operand[3], operand[4], operand[5]);
    assign c2 = csa_carry(operand[3], operand[4], operand[5]);
    assign s3 = csa_sum(s1, c1, s2);
    assign c3 = csa_carry(s1, c1, s2);
    assign s4 = csa_sum(c2, operand[6], operand[7]);
    assign c4 = csa_carry(c2, operand[6], operand[7]);
    assign s5 = csa_sum(s3, c3, s4);
    assign c5 = csa_carry(s3, c3, s4);
    assign s6 = csa_sum(s5, c5, c4);
    assign c6 = csa_carry(s5, c5, c4);

    assign tree_sum[FORCE_W*axis +: FORCE_W] = s6;
    assign tree_carry[FORCE_W*axis +: FORCE_W] = c6;
  end

  // reduction stage
  always_ff @(posedge clk) begin
    if (reset) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= any_pop;
    end
  end

  pfe_clock_gate u_reduction_gate (
    .clk        (clk),
    .enable     (any_pop || reset),
    .test_enable(scan_en),
    .gated_clk  (reduce_clock)
  );

  always_ff @(posedge reduce_clock) begin
    reduce_unload <= !all_partial;
    reduce_pairs <= partial_pairs;
    if (all_partial) begin
      reduce_index <= head_index[0];
      reduce_sum <= tree_sum;
      reduce_carry <= tree_carry;
    end else begin
      reduce_index <= unload_index;
      reduce_sum <= unload_force;
      reduce_carry <= '0;
    end
  end

  assign pairs_add = (reduce_valid && !reduce_unload) ? reduce_pairs : 8'd0;

  // carry-propagate stage, the force store's add request
  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= reduce_valid;
    end
  end

  pfe_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (reduce_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (request_clock)
  );

  for (genvar axis = 0; axis < 3; axis++) begin : g_propagate
    always_ff @(posedge request_clock) begin
      add_value[FORCE_W*axis +: FORCE_W] <= reduce_sum[FORCE_W*axis +: FORCE_W] + reduce_carry[FORCE_W*axis +: FORCE_W];
    end
  end

  always_ff @(posedge request_clock) begin
    request_unload <= reduce_unload;
    add_index <= reduce_index;
  end

  // capture and write cycles in the force store
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_unload <= 1'b0;
      write_valid <= 1'b0;
      write_unload <= 1'b0;
    end else begin
      capture_valid <= add_valid;
      capture_unload <= request_unload;
      write_valid <= capture_valid;
      write_unload <= capture_unload;
    end
  end

  assign partial_merged = write_valid && !write_unload;
  assign unload_written = write_valid && write_unload;
  assign idle = !reduce_valid && !add_valid && !capture_valid && !write_valid;

  // Checks start after four cycles in reset, so a random start state is never judged.
  logic [3:0] reset_history = 4'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset};
    if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  // the eight PARTIALs popped together belong to one candidate
  for (genvar t = 1; t < NUM_TILES; t++) begin : g_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) partial_pop |-> (head_index[t] == head_index[0]));
  end

endmodule
