// Candidate slots, a circular queue in candidate order. A CAND takes the slot at
// the tail and the match stage writes its mask once. The pair scheduler walks
// the masks in order, its issue registers count each slot's pairs in flight,
// and each pipeline result subtracts its force from the slot's partial. The
// slot at the return pointer is offered to the return port once the scheduler
// has passed it and no pair of it is in flight. It is freed, at the head, when
// its PARTIAL moves on rt. A new slot's partial reads as zero until its first
// result, so that the partial registers need no clear of their own.
module pfe_slots
  import pfe_pkg::*;
#(
  localparam int SLOT_W = $clog2(NUM_SLOTS),
  localparam int COUNT_W = $clog2(NUM_PIPES + 1),
  localparam int FLIGHT_W = $clog2(NUM_ENTRIES + 1)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    alloc_valid,
  input  logic [INDEX_W-1:0]                      alloc_index,
  input  logic [BEAD_W-1:0]                       alloc_bead,
  output logic [SLOT_W-1:0]                       alloc_slot,
  output logic                                    empty,

  input  logic                                    match_done,
  input  logic [SLOT_W-1:0]                       match_slot,
  input  logic [NUM_ENTRIES-1:0]                  match_mask,
  input  logic [PAIRS_W-1:0]                      match_pairs,

  output logic [NUM_SLOTS-1:0]                    slot_pending,
  output logic [NUM_SLOTS-1:0][NUM_ENTRIES-1:0]   slot_mask,
  input  logic [NUM_PIPES-1:0]                    issue_valid,
  input  logic [SLOT_W-1:0]                       issue_slot,
  input  logic                                    issue_last,

  input  logic [SLOT_W-1:0]                       candidate_address,
  output logic [BEAD_W-1:0]                       candidate_bead,

  input  logic [NUM_SLOTS-1:0]                    result_select,
  input  logic [COUNT_W-1:0]                      result_count,
  input  logic [FORCE3_W-1:0]                     result_force,

  output logic                                    return_ready,
  output logic [INDEX_W-1:0]                      return_index,
  output logic [FORCE3_W-1:0]                     return_force,
  output logic [PAIRS_W-1:0]                      return_pairs,
  input  logic                                    return_take,
  output logic                                    all_returned,
  input  logic                                    free
);

  // queue pointers, one wrap bit above the slot number
  logic [SLOT_W:0] tail;
  logic [SLOT_W:0] head;
  logic [SLOT_W:0] return_pointer;
  logic            full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      return_pointer <= '0;
    end else begin
      if (alloc_valid) begin
        tail <= tail + 1'b1;
      end
      if (free) begin
        head <= head + 1'b1;
      end
      if (return_take) begin
        return_pointer <= return_pointer + 1'b1;
      end
    end
  end

  assign full = (tail[SLOT_W] != head[SLOT_W]) & (tail[SLOT_W-1:0] == head[SLOT_W-1:0]);
  assign empty = (tail == head);
  assign alloc_slot = tail[SLOT_W-1:0];
  assign all_returned = (return_pointer == tail);

  // pairs issued in this cycle
  logic [COUNT_W-1:0] issue_count;

  always_comb begin
    issue_count = '0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      issue_count = issue_count + COUNT_W'(issue_valid[pipe]);
    end
  end

  // partial read and subtract
  logic [INDEX_W-1:0]   slot_index [NUM_SLOTS];
  logic [BEAD_W-1:0]    slot_bead [NUM_SLOTS];
  logic [FORCE3_W-1:0]  slot_partial [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] slot_fresh;
  logic [NUM_SLOTS-1:0] slot_issued;
  logic [FLIGHT_W-1:0]  slot_flight [NUM_SLOTS];
  logic [PAIRS_W-1:0]   slot_pairs [NUM_SLOTS];
  logic [FORCE3_W-1:0]  read_partial;
  logic [FORCE3_W-1:0]  updated_partial;

  always_comb begin
    read_partial = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      read_partial = read_partial | ((result_select[slot] && !slot_fresh[slot]) ? slot_partial[slot] : '0);
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      updated_partial[axis*FORCE_W +: FORCE_W] = read_partial[axis*FORCE_W +: FORCE_W] - result_force[axis*FORCE_W +: FORCE_W];
    end
  end

  // slots
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
    logic                  alloc_hit;
    logic                  match_hit;
    logic                  issue_hit;
    logic                  result_hit;
    logic                  free_hit;
    logic                  record_clock;
    logic                  mask_clock;
    logic                  partial_clock;
    logic                  done;
    logic                  issued;
    logic                  fresh;
    logic [NUM_ENTRIES-1:0] mask;
    logic [PAIRS_W-1:0]    pairs;
    logic [FLIGHT_W-1:0]   flight;
    logic [INDEX_W-1:0]    index;
    logic [BEAD_W-1:0]     bead;
    logic [FORCE3_W-1:0]   partial;

    assign alloc_hit = alloc_valid & (alloc_slot == slot);
    assign match_hit = match_done & (match_slot == slot);
    assign issue_hit = ((|issue_valid) | issue_last) & (issue_slot == slot);
    assign result_hit = result_select[slot];
    assign free_hit = free & (head[SLOT_W-1:0] == slot);

    // match done
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done <= 1'b0;
      end else if (free_hit) begin
        done <= 1'b0;
      end else if (match_hit) begin
        done <= 1'b1;
      end
    end

    // issued: the scheduler has issued the last pair, or found none
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued <= 1'b0;
      end else if (free_hit) begin
        issued <= 1'b0;
      end else if (issue_hit && issue_last) begin
        issued <= 1'b1;
      end
    end

    // match mask and pair count, written once per candidate
    pfe_clock_gate u_mask_gate (
      .clk        (clk),
      .enable     (match_hit | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (mask_clock)
    );

    always_ff @(posedge mask_clock) begin
      mask <= match_mask;
      pairs <= match_pairs;
    end

    // pairs in flight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight <= '0;
      end else if (issue_hit || result_hit) begin
        flight <= flight + (issue_hit ? FLIGHT_W'(issue_count) : '0) - (result_hit ? FLIGHT_W'(result_count) : '0);
      end
    end

    // candidate record
    pfe_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (alloc_hit | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (record_clock)
    );

    always_ff @(posedge record_clock) begin
      index <= alloc_index;
      bead <= alloc_bead;
    end

    // partial force
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fresh <= 1'b1;
      end else if (alloc_hit) begin
        fresh <= 1'b1;
      end else if (result_hit) begin
        fresh <= 1'b0;
      end
    end

    pfe_clock_gate u_partial_gate (
      .clk        (clk),
      .enable     (result_hit | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
      partial <= updated_partial;
    end

    assign slot_pending[slot] = done & !issued;
    assign slot_issued[slot] = issued;
    assign slot_fresh[slot] = fresh;
    assign slot_mask[slot] = mask;
    assign slot_pairs[slot] = pairs;
    assign slot_flight[slot] = flight;
    assign slot_index[slot] = index;
    assign slot_bead[slot] = bead;
    assign slot_partial[slot] = partial;
  end

  // candidate read port
  assign candidate_bead = slot_bead[candidate_address];

  // return read port
  logic [SLOT_W-1:0] return_slot;

  assign return_slot = return_pointer[SLOT_W-1:0];
  assign return_ready = (return_pointer != tail) & slot_issued[return_slot] & (slot_flight[return_slot] == '0);
  assign return_index = slot_index[return_slot];
  assign return_force = slot_fresh[return_slot] ? '0 : slot_partial[return_slot];
  assign return_pairs = slot_pairs[return_slot];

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
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(alloc_valid && full))
    else $error("CAND record with no free slot");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(free && empty))
    else $error("slot freed from an empty queue");

endmodule
