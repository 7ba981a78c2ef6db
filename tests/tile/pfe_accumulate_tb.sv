`timescale 1ns / 1ps

// Accumulate check: the result registers and the register file alone, with
// both pipeline outputs driven at random and often on one entry in one cycle,
// which the tile's own scheduler never produces. Every accumulator is read back
// through the unload port and compared with the sum of its forces.
module pfe_accumulate_tb;

  import pfe_pkg::*;

  localparam int SLOT_W = $clog2(NUM_SLOTS);
  localparam int COUNT_W = $clog2(NUM_PIPES + 1);
  localparam int CYCLES = 3000;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.37 clk = ~clk;
  end

  // pipeline outputs
  logic [NUM_PIPES-1:0]                   out_valid;
  logic [NUM_PIPES-1:0][3:0]              out_entry;
  logic [NUM_PIPES-1:0][SLOT_W-1:0]       out_slot;
  logic [NUM_PIPES-1:0][FORCE3_W-1:0]     out_force;

  // result stage to register file
  logic [NUM_PIPES-1:0]                   result_valid;
  logic [NUM_PIPES-1:0][NUM_ENTRIES-1:0]  entry_select;
  logic [NUM_PIPES-1:0][FORCE3_W-1:0]     entry_force;
  logic [NUM_SLOTS-1:0]                   slot_select;
  logic [COUNT_W-1:0]                     slot_count;
  logic [FORCE3_W-1:0]                    slot_force;

  pfe_result_stage u_result_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .out_valid   (out_valid),
    .out_entry   (out_entry),
    .out_slot    (out_slot),
    .out_force   (out_force),
    .result_valid(result_valid),
    .entry_select(entry_select),
    .entry_force (entry_force),
    .slot_select (slot_select),
    .slot_count  (slot_count),
    .slot_force  (slot_force)
  );

  logic                                   load_valid;
  logic [3:0]                             load_entry;
  logic [INDEX_W-1:0]                     load_index;
  logic                                   unload_enable;
  logic [NUM_ENTRIES-1:0]                 unload_select;
  logic                                   unload_valid;
  logic [INDEX_W-1:0]                     unload_index;
  logic [FORCE3_W-1:0]                    unload_force;
  logic [NUM_MATCH-1:0]                   match_valid;
  logic [NUM_MATCH-1:0][INDEX_W-1:0]      match_index;
  logic [NUM_MATCH-1:0][47:0]             match_position;
  logic [NUM_PIPES-1:0][BEAD_W-1:0]       operand_bead;

  pfe_regfile u_regfile (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .clear            (1'b0),
    .load_valid       (load_valid),
    .load_entry       (load_entry),
    .load_index       (load_index),
    .load_bead        ('0),
    .match_address    ('0),
    .match_valid      (match_valid),
    .match_index      (match_index),
    .match_position   (match_position),
    .operand_address  ('0),
    .operand_bead     (operand_bead),
    .accumulate_select(entry_select),
    .accumulate_force (entry_force),
    .unload_enable    (unload_enable),
    .unload_select    (unload_select),
    .unload_valid     (unload_valid),
    .unload_index     (unload_index),
    .unload_force     (unload_force)
  );

  // reference
  logic [FORCE_W-1:0] expected [NUM_ENTRIES][3];
  logic [FORCE_W-1:0] expected_slot [3];
  logic [NUM_SLOTS-1:0] expected_select;
  int errors;
  int collisions;

  task automatic add_force(input int entry, input logic [FORCE3_W-1:0] value);
    for (int axis = 0; axis < 3; axis++) begin
      expected[entry][axis] = expected[entry][axis] + value[axis*FORCE_W +: FORCE_W];
    end
  endtask

  initial begin
    errors = 0;
    collisions = 0;
    rst_n = 1'b0;
    out_valid = '0;
    load_valid = 1'b0;
    unload_enable = 1'b0;
    unload_select = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // load every entry
    for (int entry = 0; entry < NUM_ENTRIES; entry++) begin
      @(negedge clk);
      load_valid = 1'b1;
      load_entry = 4'(entry);
      load_index = 11'(100 + entry);
      for (int axis = 0; axis < 3; axis++) begin
        expected[entry][axis] = '0;
      end
    end
    @(negedge clk);
    load_valid = 1'b0;

    // random results, often both on one entry
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic [SLOT_W-1:0] slot;
      logic [3:0] entry;

      @(negedge clk);
      slot = SLOT_W'($urandom);
      entry = 4'($urandom);
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        out_valid[pipe] = ($urandom_range(0, 4) != 0);
        out_entry[pipe] = ($urandom_range(0, 2) == 0) ? entry : 4'($urandom);
        out_slot[pipe] = slot;
        out_force[pipe] = {$urandom, $urandom};
      end
    end
    @(negedge clk);
    out_valid = '0;
    repeat (3) @(posedge clk);

    // read back
    for (int entry = 0; entry < NUM_ENTRIES; entry++) begin
      @(negedge clk);
      unload_enable = 1'b1;
      unload_select = NUM_ENTRIES'(1) << entry;
      #0.1;
      if (!unload_valid || unload_index != 11'(100 + entry)) begin
        errors++;
        $display("BENCH FAIL entry %0d: valid %0b index %0d", entry, unload_valid, unload_index);
      end
      if (unload_force !== {expected[entry][2], expected[entry][1], expected[entry][0]}) begin
        errors++;
        $display("BENCH FAIL entry %0d: force %h, expected %h", entry, unload_force, {expected[entry][2], expected[entry][1], expected[entry][0]});
      end
    end
    $display("FIGURE same_entry_cycles %0d", collisions);
    if (collisions == 0) begin
      errors++;
      $display("BENCH FAIL no cycle hit one entry from both pipelines");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // reference sums, taken as the pipeline outputs are presented
  always @(posedge clk) begin
    if (rst_n) begin
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        if (out_valid[pipe]) begin
          add_force(int'(out_entry[pipe]), out_force[pipe]);
        end
      end
      if (NUM_PIPES > 1 && (&out_valid) && out_entry[0] == out_entry[NUM_PIPES - 1]) begin
        collisions++;
      end
    end
  end

  // slot port: the sum of the cycle's forces, one cycle later
  always @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      expected_slot[axis] <= '0;
    end
    for (int axis = 0; axis < 3; axis++) begin
      logic [FORCE_W-1:0] sum;

      sum = '0;
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        if (out_valid[pipe]) begin
          sum = sum + out_force[pipe][axis*FORCE_W +: FORCE_W];
        end
      end
      expected_slot[axis] <= sum;
    end
    expected_select <= (|out_valid) ? NUM_SLOTS'(1) << out_slot[0] : '0;
  end

  always @(posedge clk) begin
    #0.2;
    if (rst_n && slot_select != '0 && slot_force !== {expected_slot[2], expected_slot[1], expected_slot[0]}) begin
      errors++;
      $display("BENCH FAIL slot force %h, expected %h", slot_force, {expected_slot[2], expected_slot[1], expected_slot[0]});
    end
    if (rst_n && slot_select !== expected_select) begin
      errors++;
      $display("BENCH FAIL slot select %b, expected %b", slot_select, expected_select);
    end
  end

  // watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
