// Pair scheduler: takes up to NUM_PIPES set mask bits per cycle, lowest entries
// first, from the oldest slot that still has work. Its pointer walks the slots
// in candidate order and waits at a slot until the slot's mask is complete and
// not yet issued (a slot that waits for its return is not taken twice); the
// bits it has taken from that slot are kept here, and it moves on in the cycle
// that takes the last ones, so a full mask issues with no gap. The issue is
// registered, and the registers drive the operand port addresses, the slot
// read port for the pipelines and the slot's count of pairs in flight; the
// last issue of a slot is flagged with it, also when its mask was empty.
module pfe_pair_scheduler
  import pfe_pkg::*;
#(
  localparam int SLOT_W = $clog2(NUM_SLOTS)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [NUM_SLOTS-1:0]                    slot_pending,
  input  logic [NUM_SLOTS-1:0][NUM_ENTRIES-1:0]   slot_mask,

  output logic [NUM_PIPES-1:0]                    issue_valid,
  output logic [NUM_PIPES-1:0][3:0]               issue_entry,
  output logic [SLOT_W-1:0]                       issue_slot,
  output logic                                    issue_last
);

  logic [SLOT_W-1:0]       pointer;
  logic                    current_pending;
  logic [NUM_ENTRIES-1:0]  current_mask;
  logic [NUM_ENTRIES-1:0]  taken;
  logic [NUM_ENTRIES-1:0]  remaining;
  logic [NUM_PIPES-1:0]    pick_valid;
  logic [3:0]              pick_entry [NUM_PIPES];
  logic                    advance;

  assign current_pending = slot_pending[pointer];
  assign current_mask = slot_mask[pointer] & ~taken;

  // lowest set bits, one per pipeline
  always_comb begin
    remaining = current_mask;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      pick_valid[pipe] = current_pending & (remaining != '0);
      pick_entry[pipe] = '0;
      for (int entry = NUM_ENTRIES - 1; entry >= 0; entry--) begin
        if (remaining[entry]) begin
          pick_entry[pipe] = 4'(entry);
        end
      end
      remaining = remaining & (remaining - 1'b1);
    end
  end

  assign advance = current_pending & (remaining == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      taken <= '0;
    end else if (advance) begin
      pointer <= pointer + 1'b1;
      taken <= '0;
    end else if (current_pending) begin
      taken <= taken | (current_mask & ~remaining);
    end
  end

  // issue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= pick_valid;
      issue_last <= advance;
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      issue_entry[pipe] <= pick_entry[pipe];
    end
    issue_slot <= pointer;
  end

endmodule
