// Coarse distance test of one home entry against the candidate. A pair is kept
// once: only when the candidate's index is above the entry's, which drops self
// pairs and lower home indices and keeps every halo index.
module pfe_match_unit
  import pfe_pkg::*;
(
  input  logic                entry_valid,
  input  logic [INDEX_W-1:0]  entry_index,
  input  logic [47:0]         entry_position,
  input  logic [INDEX_W-1:0]  cand_index,
  input  logic [47:0]         cand_position,
  output logic                hit
);

  logic [2:0] axis_near;

  // per-axis difference modulo 65,536, inside -4095..4095
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [15:0] difference;

    assign difference = entry_position[16*axis +: 16] - cand_position[16*axis +: 16];
    assign axis_near[axis] = (difference[15:12] == 4'h0) | ((difference[15:12] == 4'hF) & (difference[11:0] != 12'h000));
  end

  assign hit = entry_valid & (cand_index > entry_index) & (&axis_near);

endmodule
