// Register file of the 16 home entries, in flops and muxes. Every match and
// operand port reads across all entries. Each accumulate port is a
// read-modify-write within one cycle, addressed by a registered one-hot entry
// select. When both pipelines hit one entry, the tile sends their sum on port 0
// and nothing on port 1, so the selects of the two ports never meet. The
// unload port shares port 0's accumulator read, which is idle while the tile
// unloads.
module pfe_regfile
  import pfe_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        clear,

  input  logic                                        load_valid,
  input  logic [3:0]                                  load_entry,
  input  logic [INDEX_W-1:0]                          load_index,
  input  logic [BEAD_W-1:0]                           load_bead,

  input  logic [NUM_MATCH-1:0][3:0]                   match_address,
  output logic [NUM_MATCH-1:0]                        match_valid,
  output logic [NUM_MATCH-1:0][INDEX_W-1:0]           match_index,
  output logic [NUM_MATCH-1:0][47:0]                  match_position,

  input  logic [NUM_PIPES-1:0][3:0]                   operand_address,
  output logic [NUM_PIPES-1:0][BEAD_W-1:0]            operand_bead,

  input  logic [NUM_PIPES-1:0][NUM_ENTRIES-1:0]      accumulate_select,
  input  logic [NUM_PIPES-1:0][FORCE3_W-1:0]          accumulate_force,

  input  logic                                        unload_enable,
  input  logic [NUM_ENTRIES-1:0]                      unload_select,
  output logic                                        unload_valid,
  output logic [INDEX_W-1:0]                          unload_index,
  output logic [FORCE3_W-1:0]                         unload_force
);

  // entry views
  logic [NUM_ENTRIES-1:0]  entry_valid;
  logic [INDEX_W-1:0]      entry_index [NUM_ENTRIES];
  logic [BEAD_W-1:0]       entry_bead [NUM_ENTRIES];
  logic [FORCE3_W-1:0]     entry_force [NUM_ENTRIES];

  // accumulate read and add
  logic [NUM_ENTRIES-1:0]  read_select [NUM_PIPES];
  logic [FORCE3_W-1:0]     read_force [NUM_PIPES];
  logic [FORCE3_W-1:0]     updated [NUM_PIPES];

  always_comb begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      read_select[pipe] = accumulate_select[pipe];
    end
    if (unload_enable) begin
      read_select[0] = read_select[0] | unload_select;
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      read_force[pipe] = '0;
      for (int entry = 0; entry < NUM_ENTRIES; entry++) begin
        read_force[pipe] = read_force[pipe] | (read_select[pipe][entry] ? entry_force[entry] : '0);
      end
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      for (int axis = 0; axis < 3; axis++) begin
        updated[pipe][axis*FORCE_W +: FORCE_W] = read_force[pipe][axis*FORCE_W +: FORCE_W] + accumulate_force[pipe][axis*FORCE_W +: FORCE_W];
      end
    end
  end

  // entries
  for (genvar entry = 0; entry < NUM_ENTRIES; entry++) begin : g_entry
    logic                  load_hit;
    logic [NUM_PIPES-1:0]  accumulate_hit;
    logic                  record_clock;
    logic                  force_clock;
    logic                  valid;
    logic [INDEX_W-1:0]    index;
    logic [BEAD_W-1:0]     bead;
    logic [FORCE3_W-1:0]   accumulator;
    logic [FORCE3_W-1:0]   accumulator_next;

    assign load_hit = load_valid & (load_entry == entry);

    for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_hit
      assign accumulate_hit[pipe] = accumulate_select[pipe][entry];
    end

    // valid bit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (clear) begin
        valid <= 1'b0;
      end else if (load_hit) begin
        valid <= 1'b1;
      end
    end

    // home record
    pfe_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (load_hit | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (record_clock)
    );

    always_ff @(posedge record_clock) begin
      index <= load_index;
      bead <= load_bead;
    end

    // Accumulator, cleared by LOAD and during reset. A LOAD never meets a result
    // (asserted below), so the cleared value is simply the absence of a hit.
    always_comb begin
      accumulator_next = '0;
      if (rst_n) begin
        for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
          accumulator_next = accumulator_next | (accumulate_hit[pipe] ? updated[pipe] : '0);
        end
      end
    end

    pfe_clock_gate u_force_gate (
      .clk        (clk),
      .enable     (load_hit | (|accumulate_hit) | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (force_clock)
    );

    always_ff @(posedge force_clock) begin
      accumulator <= accumulator_next;
    end

    assign entry_valid[entry] = valid;
    assign entry_index[entry] = index;
    assign entry_bead[entry] = bead;
    assign entry_force[entry] = accumulator;
  end

  // match ports
  for (genvar unit = 0; unit < NUM_MATCH; unit++) begin : g_match
    assign match_valid[unit] = entry_valid[match_address[unit]];
    assign match_index[unit] = entry_index[match_address[unit]];
    assign match_position[unit] = entry_bead[match_address[unit]][POS_LSB +: 48];
  end

  // operand ports
  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_operand
    assign operand_bead[pipe] = entry_bead[operand_address[pipe]];
  end

  // unload port
  always_comb begin
    unload_index = '0;
    for (int entry = 0; entry < NUM_ENTRIES; entry++) begin
      unload_index = unload_index | (unload_select[entry] ? entry_index[entry] : '0);
    end
  end

  assign unload_valid = |(entry_valid & unload_select);
  assign unload_force = read_force[0];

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
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(load_valid && (accumulate_select != '0)))
    else $error("LOAD in a cycle with an accumulator update");

endmodule
