// One tile of the pair-force engine. The chain stage passes every record on and
// decodes it: PARAM sets the batch parameters and the tile number, LOAD writes a
// home entry, CAND takes a candidate slot and starts the match stage. The pair
// scheduler issues matched pairs to the force pipelines, whose results add into
// the home entry's accumulator and subtract from the candidate's partial. The
// return port sends one PARTIAL per candidate and, after FLUSH, the UNLOADs.
module pfe_tile
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ch_in_valid,
  input  logic [1:0]             ch_in_kind,
  input  logic [INDEX_W-1:0]     ch_in_index,
  input  logic [BEAD_W-1:0]      ch_in_bead,
  output logic                   ch_out_valid,
  output logic [1:0]             ch_out_kind,
  output logic [INDEX_W-1:0]     ch_out_index,
  output logic [BEAD_W-1:0]      ch_out_bead,
  output logic                   rt_valid,
  input  logic                   rt_ready,
  output logic                   rt_kind,
  output logic [INDEX_W-1:0]     rt_index,
  output logic [FORCE3_W-1:0]    rt_force,
  output logic [PAIRS_W-1:0]     rt_pairs,
  input  logic                   scan_en,
  input  logic [NUM_CHAINS-1:0]  scan_in,
  output logic [NUM_CHAINS-1:0]  scan_out
);

  localparam int SLOT_W = $clog2(NUM_SLOTS);
  localparam int COUNT_W = $clog2(NUM_PIPES + 1);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // The reset arrives as data from the top's synchronizer and is registered
  // here once; every flop of the tile takes this copy.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // chain stage
  logic                param_valid;
  logic                load_valid;
  logic [3:0]          load_entry;
  logic                cand_valid;
  logic                flush_valid;
  logic [INDEX_W-1:0]  record_index;
  logic [BEAD_W-1:0]   record_bead;
  logic [2:0]          tile_number;
  logic [79:0]         a_ij;
  logic [7:0]          gamma;
  logic [7:0]          sigma;
  logic [STEP_W-1:0]   step;

  pfe_chain_stage u_chain_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .ch_in_valid (ch_in_valid),
    .ch_in_kind  (ch_in_kind),
    .ch_in_index (ch_in_index),
    .ch_in_bead  (ch_in_bead),
    .ch_out_valid(ch_out_valid),
    .ch_out_kind (ch_out_kind),
    .ch_out_index(ch_out_index),
    .ch_out_bead (ch_out_bead),
    .param_valid (param_valid),
    .load_valid  (load_valid),
    .load_entry  (load_entry),
    .cand_valid  (cand_valid),
    .flush_valid (flush_valid),
    .record_index(record_index),
    .record_bead (record_bead),
    .tile_number (tile_number),
    .a_ij        (a_ij),
    .gamma       (gamma),
    .sigma       (sigma),
    .step        (step)
  );

  // register file
  logic [NUM_MATCH-1:0][3:0]           match_address;
  logic [NUM_MATCH-1:0]                match_valid;
  logic [NUM_MATCH-1:0][INDEX_W-1:0]   match_index;
  logic [NUM_MATCH-1:0][47:0]          match_position;
  logic [NUM_PIPES-1:0][3:0]           issue_entry;
  logic [NUM_PIPES-1:0][BEAD_W-1:0]    operand_bead;
  logic [NUM_PIPES-1:0]                out_valid;
  logic [NUM_PIPES-1:0][3:0]           out_entry;
  logic [NUM_PIPES-1:0][SLOT_W-1:0]    out_slot;
  logic [NUM_PIPES-1:0][FORCE3_W-1:0]  out_force;
  logic [NUM_PIPES-1:0][NUM_ENTRIES-1:0] result_entry_select;
  logic [NUM_PIPES-1:0][FORCE3_W-1:0]  result_entry_force;
  logic                                unload_enable;
  logic [NUM_ENTRIES-1:0]              unload_select;
  logic                                unload_valid;
  logic [INDEX_W-1:0]                  unload_index;
  logic [FORCE3_W-1:0]                 unload_force;

  pfe_regfile u_regfile (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .clear           (param_valid),
    .load_valid      (load_valid),
    .load_entry      (load_entry),
    .load_index      (record_index),
    .load_bead       (record_bead),
    .match_address   (match_address),
    .match_valid     (match_valid),
    .match_index     (match_index),
    .match_position  (match_position),
    .operand_address (issue_entry),
    .operand_bead    (operand_bead),
    .accumulate_select (result_entry_select),
    .accumulate_force  (result_entry_force),
    .unload_enable   (unload_enable),
    .unload_select   (unload_select),
    .unload_valid    (unload_valid),
    .unload_index    (unload_index),
    .unload_force    (unload_force)
  );

  // match stage
  logic [SLOT_W-1:0]       alloc_slot;
  logic                    match_done;
  logic [SLOT_W-1:0]       match_slot;
  logic [NUM_ENTRIES-1:0]  match_mask;
  logic [PAIRS_W-1:0]      match_pairs;

  pfe_match_stage u_match_stage (
    .clk           (clk),
    .rst_n         (reset_n),
    .cand_valid    (cand_valid),
    .cand_index    (record_index),
    .cand_position (record_bead[POS_LSB +: 48]),
    .cand_slot     (alloc_slot),
    .match_address (match_address),
    .match_valid   (match_valid),
    .match_index   (match_index),
    .match_position(match_position),
    .done          (match_done),
    .done_slot     (match_slot),
    .done_mask     (match_mask),
    .done_pairs    (match_pairs)
  );

  // candidate slots
  logic                                   slots_empty;
  logic [NUM_SLOTS-1:0]                   slot_pending;
  logic [NUM_SLOTS-1:0][NUM_ENTRIES-1:0]  slot_mask;
  logic [NUM_PIPES-1:0]                   issue_valid;
  logic [SLOT_W-1:0]                      issue_slot;
  logic                                   issue_last;
  logic [BEAD_W-1:0]                      candidate_bead;
  logic [NUM_SLOTS-1:0]                   result_slot_select;
  logic [COUNT_W-1:0]                     result_count;
  logic [FORCE3_W-1:0]                    result_slot_force;
  logic                                   return_ready;
  logic [INDEX_W-1:0]                     return_index;
  logic [FORCE3_W-1:0]                    return_force;
  logic [PAIRS_W-1:0]                     return_pairs;
  logic                                   return_take;
  logic                                   all_returned;
  logic                                   slot_free;

  pfe_slots u_slots (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .alloc_valid      (cand_valid),
    .alloc_index      (record_index),
    .alloc_bead       (record_bead),
    .alloc_slot       (alloc_slot),
    .empty            (slots_empty),
    .match_done       (match_done),
    .match_slot       (match_slot),
    .match_mask       (match_mask),
    .match_pairs      (match_pairs),
    .slot_pending     (slot_pending),
    .slot_mask        (slot_mask),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_last       (issue_last),
    .candidate_address(issue_slot),
    .candidate_bead   (candidate_bead),
    .result_select    (result_slot_select),
    .result_count     (result_count),
    .result_force     (result_slot_force),
    .return_ready     (return_ready),
    .return_index     (return_index),
    .return_force     (return_force),
    .return_pairs     (return_pairs),
    .return_take      (return_take),
    .all_returned     (all_returned),
    .free             (slot_free)
  );

  // pair scheduler
  pfe_pair_scheduler u_pair_scheduler (
    .clk        (clk),
    .rst_n      (reset_n),
    .slot_pending(slot_pending),
    .slot_mask  (slot_mask),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_slot (issue_slot),
    .issue_last (issue_last)
  );

  // force pipelines
  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_pipe
    pfe_force_pipe u_force_pipe (
      .clk      (clk),
      .rst_n    (reset_n),
      .scan_en  (scan_en),
      .a_ij     (a_ij),
      .gamma    (gamma),
      .sigma    (sigma),
      .step     (step),
      .in_valid (issue_valid[pipe]),
      .in_entry (issue_entry[pipe]),
      .in_slot  (issue_slot),
      .in_home  (operand_bead[pipe]),
      .in_cand  (candidate_bead),
      .out_valid(out_valid[pipe]),
      .out_entry(out_entry[pipe]),
      .out_slot (out_slot[pipe]),
      .out_force(out_force[pipe])
    );
  end

  // result registers
  logic [NUM_PIPES-1:0] result_valid;

  pfe_result_stage u_result_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .out_valid   (out_valid),
    .out_entry   (out_entry),
    .out_slot    (out_slot),
    .out_force   (out_force),
    .result_valid(result_valid),
    .entry_select(result_entry_select),
    .entry_force (result_entry_force),
    .slot_select (result_slot_select),
    .slot_count  (result_count),
    .slot_force  (result_slot_force)
  );

  // return port
  logic flush_pending;

  pfe_return_port u_return_port (
    .clk           (clk),
    .rst_n         (reset_n),
    .flush         (flush_valid),
    .return_ready  (return_ready),
    .return_index  (return_index),
    .return_force  (return_force),
    .return_pairs  (return_pairs),
    .return_take   (return_take),
    .all_returned  (all_returned),
    .free          (slot_free),
    .unload_select (unload_select),
    .unload_valid  (unload_valid),
    .unload_index  (unload_index),
    .unload_force  (unload_force),
    .flush_pending (flush_pending),
    .unloading     (unload_enable),
    .rt_valid      (rt_valid),
    .rt_ready      (rt_ready),
    .rt_kind       (rt_kind),
    .rt_index      (rt_index),
    .rt_force      (rt_force),
    .rt_pairs      (rt_pairs)
  );

  // Checks start after four cycles in reset, so a random start state is never judged.
  logic [3:0] reset_history = 4'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  // protocol checks
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(unload_enable && (|result_valid)))
    else $error("unload read while results are accumulated");

  // design review R1: a LOAD must not meet an unfinished slot or a pair in flight
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(load_valid && !slots_empty))
    else $error("LOAD while candidate slots are in use");

  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !((param_valid || load_valid || cand_valid) && flush_pending))
    else $error("PARAM, LOAD or CAND before the unload has finished");

endmodule
