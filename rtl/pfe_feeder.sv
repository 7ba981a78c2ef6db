// Feeder: the batch and candidate sequencer at the head of the chain.
// Batch b sends PARAM, one LOAD per home bead of the batch, the home beads
// from 128b + 1 on and every halo bead as CANDs, and FLUSH. A CAND leaves at most every 4 cycles and only
// while every tile has a slot credit; a PARTIAL accepted into tile t's return
// FIFO gives count t its credit back. Before the next PARAM, or the end of the
// batches, the merge must have written all of the batch's UNLOADs.
module pfe_feeder (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 batches_begin,
  input  logic [10:0]                          home_count,
  input  logic [10:0]                          halo_count,
  input  logic [pfe_pkg::BEAD_W-1:0]           parameters,
  input  logic [pfe_pkg::NUM_TILES-1:0]        credit_return,
  input  logic                                 partial_merged,
  input  logic                                 unload_written,
  input  logic                                 merge_idle,
  input  logic                                 return_valid,
  input  logic [1:0]                           return_kind,
  output logic                                 read,
  output logic [10:0]                          read_index,
  input  logic [127:0]                         read_data,
  output logic                                 ch_valid,
  output logic [1:0]                           ch_kind,
  output logic [pfe_pkg::INDEX_W-1:0]          ch_index,
  output logic [pfe_pkg::BEAD_W-1:0]           ch_bead,
  output logic                                 batches_done,
  output logic                                 stall_cycle,
  output logic                                 cand_cycle
);

  // Checks start after four cycles in reset, so a random start state is never judged.
  logic [3:0] reset_history = 4'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset};
    if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  import pfe_pkg::*;

  typedef enum logic [2:0] {
    FEED_IDLE,
    FEED_PARAM,
    FEED_LOAD,
    FEED_CAND,
    FEED_FLUSH,
    FEED_DRAIN
  } feed_state_t;

  feed_state_t          state;
  logic [2:0]           batch;
  logic [3:0]           batch_count;
  logic [10:0]          batch_base;
  logic [11:0]          batch_remaining;
  logic [10:0]          load_index;
  logic [10:0]          load_end;
  logic [7:0]           batch_home;
  logic [10:0]          cand_index;
  logic                 cand_halo;
  logic                 cand_first;
  logic [1:0]           gap;
  localparam int CREDIT_W = $clog2(NUM_SLOTS + 1);

  logic [CREDIT_W-1:0]  credits [NUM_TILES];
  logic [NUM_TILES-1:0] credit_free;
  logic                 credits_ready;
  logic                 cand_due;
  logic                 cand_issue;
  logic                 cand_last;
  logic                 load_last;
  logic [7:0]           unloads;
  logic [11:0]          partials;
  logic [11:0]          cand_total;
  logic                 window;
  logic                 flush_seen;
  logic                 return_valid_q;
  logic [1:0]           return_kind_q;
  logic                 drained;
  logic                 issue_valid;
  logic [1:0]           issue_kind;
  logic [10:0]          issue_index;
  logic                 issue_valid_q;
  logic [1:0]           issue_kind_q;
  logic [10:0]          issue_index_q;

  // batch geometry
  assign batch_base = {1'b0, batch, 7'd0};
  assign batch_remaining = {1'b0, home_count} - {1'b0, batch_base};
  assign cand_total = batch_remaining - 12'd1 + {1'b0, halo_count};

  // slot credits
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_credit
    assign credit_free[t] = (credits[t] != '0);

    always_ff @(posedge clk) begin
      if (reset) begin
        credits[t] <= CREDIT_W'(NUM_SLOTS);
      end else begin
        credits[t] <= credits[t] + CREDIT_W'(credit_return[t]) - CREDIT_W'(cand_issue);
      end
    end

    // design review R9: a count stays within 0 and NUM_SLOTS
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) credits[t] <= CREDIT_W'(NUM_SLOTS));
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) !(cand_issue && !credit_free[t]));
  end

  assign credits_ready = &credit_free;
  assign cand_due = (state == FEED_CAND) && (gap == 2'd0);
  assign cand_issue = cand_due && credits_ready;
  assign cand_last = cand_halo ? ({1'b0, cand_index} + 12'd1 == 12'd1024 + {1'b0, halo_count})
                               : ((cand_index + 11'd1 == home_count) && (halo_count == 11'd0));
  assign load_last = (load_index + 11'd1 == load_end);

  // tile 7's chain output, to see FLUSH leave the chain
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid_q <= 1'b0;
      return_kind_q <= KIND_PARAM;
    end else begin
      return_valid_q <= return_valid;
      return_kind_q <= return_kind;
    end
  end

  assign drained = flush_seen && merge_idle && (unloads == batch_home);

  // sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FEED_IDLE;
      batch <= '0;
      batch_count <= '0;
      load_index <= '0;
      load_end <= '0;
      batch_home <= '0;
      cand_index <= '0;
      cand_halo <= 1'b0;
      cand_first <= 1'b0;
      gap <= '0;
      flush_seen <= 1'b0;
    end else begin
      if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      if (return_valid_q && (return_kind_q == KIND_FLUSH)) begin
        flush_seen <= 1'b1;
      end
      case (state)
        FEED_IDLE: begin
          if (batches_begin) begin
            batch <= '0;
            batch_count <= 4'((home_count + 11'd127) >> 7);
            state <= FEED_PARAM;
          end
        end
        FEED_PARAM: begin
          load_index <= batch_base;
          if (batch_remaining > 12'd128) begin
            load_end <= batch_base + 11'd128;
            batch_home <= 8'd128;
          end else begin
            load_end <= home_count;
            batch_home <= batch_remaining[7:0];
          end
          flush_seen <= 1'b0;
          state <= FEED_LOAD;
        end
        FEED_LOAD: begin
          load_index <= load_index + 11'd1;
          if (load_last) begin
            cand_first <= 1'b1;
            gap <= '0;
            if (batch_remaining > 12'd1) begin
              cand_index <= batch_base + 11'd1;
              cand_halo <= 1'b0;
              state <= FEED_CAND;
            end else if (halo_count != 11'd0) begin
              cand_index <= 11'd1024;
              cand_halo <= 1'b1;
              state <= FEED_CAND;
            end else begin
              state <= FEED_FLUSH;
            end
          end
        end
        FEED_CAND: begin
          if (cand_issue) begin
            cand_first <= 1'b0;
            gap <= 2'd3;
            if (cand_last) begin
              state <= FEED_FLUSH;
            end else if (!cand_halo && (cand_index + 11'd1 == home_count)) begin
              cand_index <= 11'd1024;
              cand_halo <= 1'b1;
            end else begin
              cand_index <= cand_index + 11'd1;
            end
          end
        end
        FEED_FLUSH: begin
          state <= FEED_DRAIN;
        end
        default: begin
          if (drained) begin
            if (4'(batch) + 4'd1 == batch_count) begin
              state <= FEED_IDLE;
            end else begin
              batch <= batch + 3'd1;
              state <= FEED_PARAM;
            end
          end
        end
      endcase
    end
  end

  assign batches_done = (state == FEED_DRAIN) && drained && (4'(batch) + 4'd1 == batch_count);
  assign stall_cycle = cand_due && !credits_ready;

  // merged records of the batch
  always_ff @(posedge clk) begin
    if (reset) begin
      unloads <= '0;
      partials <= '0;
      window <= 1'b0;
    end else if (state == FEED_PARAM) begin
      unloads <= '0;
      partials <= '0;
      window <= 1'b0;
    end else begin
      if (unload_written) begin
        unloads <= unloads + 8'd1;
      end
      if (partial_merged) begin
        partials <= partials + 12'd1;
      end
      if (cand_issue && cand_first) begin
        window <= 1'b1;
      end else if (partial_merged && (partials + 12'd1 == cand_total)) begin
        window <= 1'b0;
      end
    end
  end

  assign cand_cycle = window || (cand_issue && cand_first);

  // issue: the bead store read goes out with the record's kind and index
  always_comb begin
    issue_valid = 1'b0;
    issue_kind = KIND_PARAM;
    issue_index = '0;
    case (state)
      FEED_PARAM: begin
        issue_valid = 1'b1;
      end
      FEED_LOAD: begin
        issue_valid = 1'b1;
        issue_kind = KIND_LOAD;
        issue_index = load_index;
      end
      FEED_CAND: begin
        issue_valid = cand_issue;
        issue_kind = KIND_CAND;
        issue_index = cand_index;
      end
      FEED_FLUSH: begin
        issue_valid = 1'b1;
        issue_kind = KIND_FLUSH;
      end
      default: begin
      end
    endcase
  end

  assign read = issue_valid && ((issue_kind == KIND_LOAD) || (issue_kind == KIND_CAND));
  assign read_index = issue_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      issue_kind_q <= issue_kind;
      issue_index_q <= issue_index;
    end
  end

  // chain head register, a full cycle from tile 0
  always_ff @(posedge clk) begin
    if (reset) begin
      ch_valid <= 1'b0;
    end else begin
      ch_valid <= issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid_q) begin
      ch_kind <= issue_kind_q;
      ch_index <= issue_index_q;
      case (issue_kind_q)
        KIND_PARAM: ch_bead <= parameters;
        KIND_FLUSH: ch_bead <= '0;
        default: ch_bead <= read_data[BEAD_W-1:0];
      endcase
    end
  end

  // design review R1: no PARAM or LOAD while UNLOADs of the last batch are due
  logic [8:0] unloads_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      unloads_due <= '0;
    end else begin
      unloads_due <= unloads_due + ((state == FEED_FLUSH) ? {1'b0, batch_home} : 9'd0) - {8'd0, unload_written};
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    (issue_valid && ((issue_kind == KIND_PARAM) || (issue_kind == KIND_LOAD))) |-> ((unloads_due == 9'd0) && merge_idle));

endmodule
