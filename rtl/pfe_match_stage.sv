// Match stage: builds a candidate's 16-bit mask in the four cycles after the
// CAND record. In phase p, unit u reads entry 4p+u through its own match port,
// and its result is registered into the mask. In the cycle after phase 3 the
// mask and its pair count are written into the slot that the CAND took, while
// the next candidate
// may already be in phase 0. The feeder spaces CAND records at least 4 cycles
// apart, so one candidate is matched at a time.
module pfe_match_stage
  import pfe_pkg::*;
#(
  localparam int SLOT_W = $clog2(NUM_SLOTS)
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               cand_valid,
  input  logic [INDEX_W-1:0]                 cand_index,
  input  logic [47:0]                        cand_position,
  input  logic [SLOT_W-1:0]                  cand_slot,

  output logic [NUM_MATCH-1:0][3:0]          match_address,
  input  logic [NUM_MATCH-1:0]               match_valid,
  input  logic [NUM_MATCH-1:0][INDEX_W-1:0]  match_index,
  input  logic [NUM_MATCH-1:0][47:0]         match_position,

  output logic                               done,
  output logic [SLOT_W-1:0]                  done_slot,
  output logic [NUM_ENTRIES-1:0]             done_mask,
  output logic [PAIRS_W-1:0]                 done_pairs
);

  // candidate hold
  logic                active;
  logic [1:0]          phase;
  logic [INDEX_W-1:0]  hold_index;
  logic [47:0]         hold_position;
  logic [SLOT_W-1:0]   hold_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 2'd0;
    end else if (cand_valid) begin
      active <= 1'b1;
      phase <= 2'd0;
    end else if (active) begin
      active <= (phase != 2'd3);
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid) begin
      hold_index <= cand_index;
      hold_position <= cand_position;
      hold_slot <= cand_slot;
    end
  end

  // Each unit has its own copy of the phase for its match port address, so that
  // no single flop drives the selects of all four ports.
  logic [NUM_MATCH-1:0] hit;

  for (genvar unit = 0; unit < NUM_MATCH; unit++) begin : g_unit
    logic [1:0] unit_phase;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unit_phase <= 2'd0;
      end else if (cand_valid) begin
        unit_phase <= 2'd0;
      end else if (active) begin
        unit_phase <= unit_phase + 2'd1;
      end
    end

    assign match_address[unit] = {unit_phase, 2'(unit)};

    pfe_match_unit u_match_unit (
      .entry_valid   (match_valid[unit]),
      .entry_index   (match_index[unit]),
      .entry_position(match_position[unit]),
      .cand_index    (hold_index),
      .cand_position (hold_position),
      .hit           (hit[unit])
    );
  end

  // mask
  logic [NUM_ENTRIES-1:0] mask;

  // A decoded write per nibble, not mask[4*phase +: 4]: the mutant check's
  // simulator evaluates that variable part-select of its written Verilog as 0.
  always_ff @(posedge clk) begin
    if (active) begin
      for (int nibble = 0; nibble < 4; nibble++) begin
        if (phase == 2'(nibble)) begin
          mask[4*nibble +: 4] <= hit;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= active & (phase == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (active && phase == 2'd3) begin
      done_slot <= hold_slot;
    end
  end

  assign done_mask = mask;

  always_comb begin
    done_pairs = '0;
    for (int entry = 0; entry < NUM_ENTRIES; entry++) begin
      done_pairs = done_pairs + PAIRS_W'(mask[entry]);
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

  // protocol checks
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(cand_valid && active && phase != 2'd3))
    else $error("CAND records closer than 4 cycles");

endmodule
