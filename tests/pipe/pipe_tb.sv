// Unit testbench of pfe_force_pipe against vectors from the reference model
`timescale 1ns / 1ps

module pipe_tb;

  localparam int MAX_PAIRS = 8192;
  localparam int MAX_BATCHES = 64;
  localparam int MAX_LATENCY = 40;
  localparam real HALF_PERIOD = 0.37035;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [79:0] a_ij = '0;
  logic [7:0] gamma = '0;
  logic [7:0] sigma = '0;
  logic [23:0] step = '0;
  logic in_valid = 1'b0;
  logic [3:0] in_entry = '0;
  logic [2:0] in_slot = '0;
  logic [121:0] in_home = '0;
  logic [121:0] in_cand = '0;
  logic out_valid;
  logic [3:0] out_entry;
  logic [2:0] out_slot;
  logic [62:0] out_force;

  pfe_force_pipe dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .a_ij     (a_ij),
    .gamma    (gamma),
    .sigma    (sigma),
    .step     (step),
    .in_valid (in_valid),
    .in_entry (in_entry),
    .in_slot  (in_slot),
    .in_home  (in_home),
    .in_cand  (in_cand),
    .out_valid(out_valid),
    .out_entry(out_entry),
    .out_slot (out_slot),
    .out_force(out_force)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // vectors
  logic [119:0] params [0:MAX_BATCHES];
  logic [351:0] pairs [0:MAX_PAIRS];
  int pair_count;
  int batch_count;

  // expected outputs, in issue order
  logic [62:0] expect_force [$];
  logic [3:0] expect_entry [$];
  logic [2:0] expect_slot [$];
  longint expect_cycle [$];

  longint cycle = 0;
  int checked = 0;
  int errors = 0;
  int latency = -1;
  int nonzero = 0;
  bit checking = 1'b0;
  bit after_reset = 1'b0;
  logic [3:0] last_entry;
  logic [2:0] last_slot;
  logic [62:0] last_force;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // A reset drops every pair in flight and clears the outputs.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      expect_force.delete();
      expect_entry.delete();
      expect_slot.delete();
      expect_cycle.delete();
      after_reset = 1'b1;
      checking = 1'b1;
    end
  end

  // Outputs are registered on the rising edge and read on the falling edge.
  always @(negedge clk) begin
    if (checking) begin
      if (out_valid) begin
        if (expect_force.size() == 0) begin
          fail("output with no pair in flight");
        end else begin
          logic [62:0] force_value;
          logic [3:0] entry_value;
          logic [2:0] slot_value;
          longint issued;
          force_value = expect_force.pop_front();
          entry_value = expect_entry.pop_front();
          slot_value = expect_slot.pop_front();
          issued = expect_cycle.pop_front();
          if (latency < 0) begin
            latency = int'(cycle - issued);
          end
          if (cycle - issued != longint'(latency)) begin
            fail($sformatf("latency %0d, first pair had %0d", cycle - issued, latency));
          end
          if (out_force !== force_value) begin
            fail($sformatf("force %016h, model %016h", out_force, force_value));
          end
          if (out_entry !== entry_value || out_slot !== slot_value) begin
            fail($sformatf("tag %0d/%0d, issued %0d/%0d", out_entry, out_slot, entry_value, slot_value));
          end
          if (force_value != '0) begin
            nonzero++;
          end
          checked++;
        end
        last_entry = out_entry;
        last_slot = out_slot;
        last_force = out_force;
        after_reset = 1'b0;
      end else if (after_reset) begin
        if (out_entry !== '0 || out_slot !== '0 || out_force !== '0) begin
          fail("outputs not cleared by reset");
        end
      end else if (out_entry !== last_entry || out_slot !== last_slot || out_force !== last_force) begin
        fail("outputs changed while out_valid is low");
      end
      if (expect_cycle.size() > 0 && cycle - expect_cycle[0] > MAX_LATENCY) begin
        fail("pair lost");
        void'(expect_force.pop_front());
        void'(expect_entry.pop_front());
        void'(expect_slot.pop_front());
        void'(expect_cycle.pop_front());
      end
    end
  end

  // idle cycle: operands change but are not valid
  task automatic idle_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_entry = 4'($urandom);
    in_slot = 3'($urandom);
    in_home = {$urandom, $urandom, $urandom, $urandom};
    in_cand = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // Reset for the given cycles, with random issue attempts during it.
  task automatic apply_reset(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      @(negedge clk);
      rst_n = 1'b0;
      in_valid = 1'($urandom);
      in_home = {$urandom, $urandom, $urandom, $urandom};
      in_cand = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  task automatic drain();
    int waited = 0;
    while (expect_force.size() > 0 && waited < 4 * MAX_LATENCY) begin
      idle_cycle();
      waited++;
    end
  endtask

  initial begin : stimulus
    int batch;
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/pipe";
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/pairs.hex"}, pairs);
    batch_count = int'(params[0]);
    pair_count = int'(pairs[0]);
    if (pair_count < 1 || pair_count > MAX_PAIRS || batch_count < 1 || batch_count > MAX_BATCHES) begin
      $display("BENCH FAIL: cannot read the vectors in %s", folder);
      $finish;
    end

    // from any start state: reset of three cycles
    apply_reset(3);
    batch = -1;

    for (int index = 1; index <= pair_count; index++) begin
      logic [351:0] word;
      int word_batch;
      int word_gap;
      int word_reset;
      word = pairs[index];
      word_batch = int'(word[337:330]);
      word_gap = int'(word[329:322]);
      word_reset = int'(word[345:338]);

      // parameters change only with the pipeline empty
      if (word_batch != batch) begin
        drain();
        idle_cycle();
        batch = word_batch;
        {step, sigma, gamma, a_ij} = params[batch + 1];
      end

      if (word_reset != 0) begin
        apply_reset(word_reset);
      end

      // the first pair after a reset goes in its first cycle
      if (word_reset == 0) begin
        for (int count = 0; count < word_gap; count++) begin
          idle_cycle();
        end
      end

      @(negedge clk);
      rst_n = 1'b1;
      in_valid = 1'b1;
      in_entry = word[321:318];
      in_slot = word[317:315];
      in_home = word[314:193];
      in_cand = word[192:71];
      expect_force.push_back(word[62:0]);
      expect_entry.push_back(word[321:318]);
      expect_slot.push_back(word[317:315]);
      expect_cycle.push_back(cycle);
    end

    drain();
    repeat (4) idle_cycle();

    if (expect_force.size() != 0) begin
      fail($sformatf("%0d pairs never came out", expect_force.size()));
    end
    $display("FIGURE pipe_latency %0d", latency);
    $display("pairs checked %0d, nonzero forces %0d, errors %0d", checked, nonzero, errors);
    if (errors == 0 && checked > 0 && latency > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(HALF_PERIOD * 2 * 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
