// Result registers between the force pipelines and the accumulators. The
// pipeline outputs are registered once more, with the entry and slot decoded to
// one-hot selects and the forces of one cycle already added, so that each
// accumulate read-modify-write loop holds one two-input add and starts from
// flops. When both pipelines hit one entry, entry port 0 carries the sum and
// port 1 nothing, so no update is lost. Both pipelines have the same latency
// and take the pairs of one cycle from one slot, so the results of one cycle
// always belong to one slot, and the slot port carries their sum.
module pfe_result_stage
  import pfe_pkg::*;
#(
  localparam int SLOT_W = $clog2(NUM_SLOTS),
  localparam int COUNT_W = $clog2(NUM_PIPES + 1)
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic [NUM_PIPES-1:0]                      out_valid,
  input  logic [NUM_PIPES-1:0][3:0]                 out_entry,
  input  logic [NUM_PIPES-1:0][SLOT_W-1:0]          out_slot,
  input  logic [NUM_PIPES-1:0][FORCE3_W-1:0]        out_force,

  output logic [NUM_PIPES-1:0]                      result_valid,
  output logic [NUM_PIPES-1:0][NUM_ENTRIES-1:0]     entry_select,
  output logic [NUM_PIPES-1:0][FORCE3_W-1:0]        entry_force,
  output logic [NUM_SLOTS-1:0]                      slot_select,
  output logic [COUNT_W-1:0]                        slot_count,
  output logic [FORCE3_W-1:0]                       slot_force
);

  // sum of the valid forces
  logic [NUM_PIPES-1:0][FORCE3_W-1:0] valid_force;
  logic [FORCE3_W-1:0]                force_sum;
  logic                               collide;

  always_comb begin
    force_sum = '0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      valid_force[pipe] = out_valid[pipe] ? out_force[pipe] : '0;
      for (int axis = 0; axis < 3; axis++) begin
        force_sum[axis*FORCE_W +: FORCE_W] = force_sum[axis*FORCE_W +: FORCE_W] + valid_force[pipe][axis*FORCE_W +: FORCE_W];
      end
    end
  end

  assign collide = (NUM_PIPES > 1) && (&out_valid) && (out_entry[0] == out_entry[NUM_PIPES - 1]);

  // selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      entry_select <= '0;
      slot_select <= '0;
    end else begin
      result_valid <= out_valid;
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        entry_select[pipe] <= (out_valid[pipe] && !(collide && pipe > 0)) ? NUM_ENTRIES'(1) << out_entry[pipe] : '0;
      end
      slot_select <= (|out_valid) ? NUM_SLOTS'(1) << out_slot[out_valid[0] ? 0 : NUM_PIPES - 1] : '0;
    end
  end

  // The forces are taken on the plain clock, with no enable. A gated register
  // that samples the pipelines' gated output registers at the same edge
  // passes in four-state simulation but races in Verilator's model of the
  // clock gate, which then takes the new value.
  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      entry_force[pipe] <= out_force[pipe];
    end
    if (collide) begin
      entry_force[0] <= force_sum;
    end
    slot_force <= force_sum;
  end

  always_comb begin
    slot_count = '0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      slot_count = slot_count + COUNT_W'(result_valid[pipe]);
    end
  end

  // Checks start after four cycles in reset, so a random start state is never judged.
  logic [3:0] reset_history = 4'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  if (NUM_PIPES > 1) begin : g_same_slot
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(out_valid[0] && out_valid[1] && out_slot[0] != out_slot[1]))
      else $error("pipeline results of one cycle from two slots");
  end

endmodule
