`timescale 1ns / 1ps

// Tile check: plays the chain records of tests/cases/tile against one tile with
// the feeder's rules (CAND at most one every 4 cycles, at most 8 outstanding,
// the next batch only after the last batch's returns), toggles rt_ready, and
// compares every return record and every chain output with the expected ones.
// +test=reset asserts rst_n in mid-traffic at several points and then replays
// the whole sequence. +test=hold opens rt_ready for one cycle in 20, so that
// finished slots wait while later slots take results. +test=number checks
// which LOAD records a tile keeps for each tile number, and +test=offer that a
// return record is offered without waiting for rt_ready.
module pfe_tile_tb;

  import pfe_pkg::*;

  localparam int MAX_STIM = 1024;
  localparam int MAX_EXPECT = 1024;
  // rst_n low time: the tile's own minimum is two cycles at its pin (its
  // reset register, then one edge that clears every flop, gated ones
  // included), so that rt_valid and ch_out_valid are 0 when rst_n rises
  localparam int RESET_CYCLES = 8;
  localparam int RESET_MIN_CYCLES = 2;
  localparam int WATCHDOG_CYCLES = 200000;

  // clock
  real period_ns;
  logic clk;
  logic rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tile
  logic                   ch_in_valid;
  logic [1:0]             ch_in_kind;
  logic [INDEX_W-1:0]     ch_in_index;
  logic [BEAD_W-1:0]      ch_in_bead;
  logic                   ch_out_valid;
  logic [1:0]             ch_out_kind;
  logic [INDEX_W-1:0]     ch_out_index;
  logic [BEAD_W-1:0]      ch_out_bead;
  logic                   rt_valid;
  logic                   rt_ready;
  logic                   rt_kind;
  logic [INDEX_W-1:0]     rt_index;
  logic [FORCE3_W-1:0]    rt_force;
  logic [PAIRS_W-1:0]     rt_pairs;
  logic                   scan_en;
  logic [NUM_CHAINS-1:0]  scan_in;
  logic [NUM_CHAINS-1:0]  scan_out;

  pfe_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ch_in_valid (ch_in_valid),
    .ch_in_kind  (ch_in_kind),
    .ch_in_index (ch_in_index),
    .ch_in_bead  (ch_in_bead),
    .ch_out_valid(ch_out_valid),
    .ch_out_kind (ch_out_kind),
    .ch_out_index(ch_out_index),
    .ch_out_bead (ch_out_bead),
    .rt_valid    (rt_valid),
    .rt_ready    (rt_ready),
    .rt_kind     (rt_kind),
    .rt_index    (rt_index),
    .rt_force    (rt_force),
    .rt_pairs    (rt_pairs),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // vectors
  logic [159:0] stim [MAX_STIM];
  logic [79:0]  expect_word [MAX_EXPECT];
  logic [31:0]  counts [2];
  int stim_count;
  int expect_count;

  initial begin
    $readmemh("tests/cases/tile/main_stim.hex", stim);
    $readmemh("tests/cases/tile/main_expect.hex", expect_word);
    $readmemh("tests/cases/tile/main_count.hex", counts);
    stim_count = int'(counts[0]);
    expect_count = int'(counts[1]);
  end

  // checker state
  int cycle;
  int errors;
  int received;
  int cands_sent;
  int partials_taken;
  int pairs_taken;
  logic in_reset;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $finish;
    end
  endtask

  // chain output follows ch_in two cycles later
  // The tile registers rst_n once, so it leaves reset one cycle after the pin.
  logic         tile_reset_n;
  logic         tile_reset_held_n;
  logic         sent_valid [3];
  logic [134:0] sent_record [3];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tile_reset_n <= rst_n;
    tile_reset_held_n <= tile_reset_n;
    sent_valid[2] <= sent_valid[1] & tile_reset_n;
    sent_valid[1] <= ch_in_valid & tile_reset_n;
    sent_record[2] <= sent_record[1];
    sent_record[1] <= {ch_in_kind, (ch_in_kind == KIND_PARAM) ? ch_in_index + 11'd1 : ch_in_index, ch_in_bead};
  end

  always @(negedge clk) begin
    if (cycle > 2) begin
      if (ch_out_valid !== sent_valid[2]) begin
        fail($sformatf("ch_out_valid %0b, expected %0b", ch_out_valid, sent_valid[2]));
      end else if (ch_out_valid && {ch_out_kind, ch_out_index, ch_out_bead} !== sent_record[2]) begin
        fail("ch_out record differs from ch_in");
      end
    end
  end

  // CAND spacing as the tile sees it
  int cand_seen_cycle;
  int min_cand_spacing;

  always @(posedge clk) begin
    if (ch_in_valid && ch_in_kind == KIND_CAND && rst_n) begin
      if (cycle - cand_seen_cycle < min_cand_spacing) begin
        min_cand_spacing = cycle - cand_seen_cycle;
      end
      cand_seen_cycle = cycle;
    end
  end

  // return port: valid/ready rules and comparison
  int ready_mode;
  logic held_valid;
  logic [79:0] held_word;

  always @(negedge clk) begin
    logic [79:0] word;

    word = {rt_kind, rt_index, rt_pairs, rt_force};
    if (in_reset) begin
      if (cycle > 2 && rt_valid && !tile_reset_n && !tile_reset_held_n) begin
        fail("rt_valid during reset");
      end
    end else begin
      if (held_valid && !(rt_valid && word === held_word)) begin
        fail("rt record changed while rt_ready was 0");
      end
      if (rt_valid && rt_ready) begin
        if (received >= expect_count) begin
          fail($sformatf("extra return record %h", word));
        end else if (word !== expect_word[received]) begin
          fail($sformatf("return %0d: got kind %0d index %0d pairs %0d force %h, expected kind %0d index %0d pairs %0d force %h",
            received, rt_kind, rt_index, rt_pairs, rt_force, expect_word[received][79], expect_word[received][78:68],
            expect_word[received][67:63], expect_word[received][62:0]));
        end
        if (rt_kind == RT_PARTIAL) begin
          partials_taken++;
          pairs_taken += int'(rt_pairs);
        end
        received++;
      end
    end
    held_valid = rt_valid & !rt_ready & !in_reset;
    held_word = word;
  end

  // rt_ready patterns: always, random, long stalls, one cycle in 20, one
  // cycle after each offer (a sink whose ready follows valid), set by the test
  int stall_left;
  logic manual_ready;

  always @(posedge clk) begin
    case (ready_mode)
      0: rt_ready <= 1'b1;
      1: rt_ready <= ($urandom_range(0, 3) != 0);
      3: rt_ready <= (cycle % 20 == 0);
      4: rt_ready <= rt_valid & !rt_ready;
      5: rt_ready <= manual_ready;
      default: begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 1;
          rt_ready <= 1'b0;
        end else begin
          rt_ready <= 1'b1;
          if ($urandom_range(0, 15) == 0) begin
            stall_left <= $urandom_range(5, 60);
          end
        end
      end
    endcase
  end

  // A tile that owes return records must offer one within this many cycles.
  localparam int QUIET_LIMIT = 5000;
  int quiet_cycles;

  always @(posedge clk) begin
    if (in_reset || received >= expect_count || (rt_valid && rt_ready)) begin
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= quiet_cycles + 1;
    end
    if (quiet_cycles > QUIET_LIMIT) begin
      $display("BENCH FAIL cycle %0d: no return record for %0d cycles, %0d of %0d received",
        cycle, QUIET_LIMIT, received, expect_count);
      $finish;
    end
  end

  // chain driver
  task automatic idle_chain();
    ch_in_valid <= 1'b0;
    ch_in_kind <= 2'($urandom);
    ch_in_index <= 11'($urandom);
    ch_in_bead <= {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      idle_chain();
    end
  endtask

  int last_cand;

  // Sends records first..last-1; returns early when stop_at cycles have passed.
  task automatic play(input int first, input int last, input int stop_at);
    for (int n = first; n < last; n++) begin
      logic [159:0] word;
      int wait_for;
      int gap;

      word = stim[n];
      wait_for = int'(word[158:143]);
      gap = int'(word[142:135]);
      while (received < wait_for) begin
        wait_cycles(1);
      end
      wait_cycles((n == first) ? 0 : gap);
      if (word[134:133] == KIND_CAND) begin
        while (cycle - last_cand < 3 || cands_sent - partials_taken >= 8) begin
          wait_cycles(1);
        end
      end
      if (stop_at > 0 && cycle >= stop_at) begin
        return;
      end
      @(posedge clk);
      ch_in_valid <= 1'b1;
      ch_in_kind <= word[134:133];
      ch_in_index <= word[132:122];
      ch_in_bead <= word[121:0];
      if (word[134:133] == KIND_CAND) begin
        last_cand = cycle;
        cands_sent++;
      end
    end
    wait_cycles(1);
  endtask

  // one record of the bench's own tests, in the next cycle
  task automatic send(input logic [1:0] kind, input int index, input logic [BEAD_W-1:0] bead);
    @(posedge clk);
    ch_in_valid <= 1'b1;
    ch_in_kind <= kind;
    ch_in_index <= INDEX_W'(index);
    ch_in_bead <= bead;
    if (kind == KIND_CAND) begin
      last_cand = cycle;
      cands_sent++;
    end
  endtask

  function automatic logic [BEAD_W-1:0] random_bead();
    return BEAD_W'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic logic [79:0] return_word(input logic kind, input int index);
    return {kind, INDEX_W'(index), PAIRS_W'(0), FORCE3_W'(0)};
  endfunction

  task automatic wait_received(input int count);
    int limit;

    limit = cycle + 2000;
    while (received < count && cycle < limit) begin
      wait_cycles(1);
    end
    if (received < count) begin
      fail($sformatf("%0d of %0d return records received", received, count));
    end
  endtask

  // Cycles from the record sent last to the first offer on rt, sampled at
  // the clock edge as the merge's register would see it.
  task automatic offer_latency(output int latency);
    latency = 0;
    do begin
      @(posedge clk);
      idle_chain();
      latency++;
    end while (!rt_valid && latency < 200);
    if (!rt_valid) begin
      fail("no return record offered within 200 cycles");
      $finish;
    end
  endtask

  // The PARTIAL of a CAND that pairs with nothing, then the UNLOADs of three
  // entries after FLUSH, each offered first with rt_ready held at 1 and then
  // with rt_ready held at 0. A valid/ready source does not wait for ready,
  // so with an empty return register the offer comes in the same cycle.
  int offer_entries [3] = '{1, 4, 9};

  task automatic offer_checks();
    int latency_ready;
    int latency_held;
    int latency;

    ready_mode = 5;
    manual_ready = 1'b1;
    send(KIND_PARAM, 2, random_bead());
    wait_cycles(4);

    for (int held = 0; held < 2; held++) begin
      manual_ready = (held == 0);
      wait_cycles(4);
      expect_word[expect_count] = return_word(RT_PARTIAL, 1500 + held);
      expect_count++;
      send(KIND_CAND, 1500 + held, random_bead());
      offer_latency(latency);
      if (held == 1) begin
        latency_held = latency;
      end else begin
        latency_ready = latency;
      end
    end
    if (latency_held != latency_ready) begin
      fail($sformatf("PARTIAL offered %0d cycles after its CAND with rt_ready 0, %0d with rt_ready 1",
        latency_held, latency_ready));
    end
    $display("FIGURE partial_offer_latency %0d", latency_ready);
    wait_cycles(30);
    manual_ready = 1'b1;
    wait_received(expect_count);

    for (int held = 0; held < 2; held++) begin
      manual_ready = 1'b1;
      send(KIND_PARAM, 2, random_bead());
      foreach (offer_entries[n]) begin
        send(KIND_LOAD, 256 + 32 + offer_entries[n], random_bead());
        expect_word[expect_count] = return_word(RT_UNLOAD, 256 + 32 + offer_entries[n]);
        expect_count++;
      end
      wait_cycles(4);
      manual_ready = (held == 0);
      wait_cycles(4);
      send(KIND_FLUSH, 0, '0);
      offer_latency(latency);
      if (held == 1) begin
        latency_held = latency;
      end else begin
        latency_ready = latency;
      end
      wait_cycles(30);
      manual_ready = 1'b1;
      wait_received(expect_count);
    end
    if (latency_held != latency_ready) begin
      fail($sformatf("UNLOAD offered %0d cycles after FLUSH with rt_ready 0, %0d with rt_ready 1",
        latency_held, latency_ready));
    end
    $display("FIGURE unload_offer_latency %0d", latency_ready);
  endtask

  // For each tile number t, PARAM with index t and then 128 LOADs that cover
  // all eight tile numbers: the tile keeps those whose index bits 6:4 equal
  // t (interface, tile ports), and after FLUSH unloads exactly those.
  task automatic number_checks();
    int order [8] = '{3, 0, 7, 1, 6, 2, 5, 4};

    ready_mode = 1;
    foreach (order[k]) begin
      int number;
      int base;

      number = order[k];
      base = 128 * ((5 * number + 3) % 16);
      send(KIND_PARAM, number, random_bead());
      for (int n = 0; n < 128; n++) begin
        send(KIND_LOAD, base + (37 * n + 11 * k) % 128, random_bead());
      end
      send(KIND_FLUSH, 0, '0);
      for (int entry = 0; entry < 16; entry++) begin
        expect_word[expect_count] = return_word(RT_UNLOAD, base + 16 * number + entry);
        expect_count++;
      end
      wait_received(expect_count);
    end
  endtask

  task automatic apply_reset(input int length);
    @(posedge clk);
    rst_n <= 1'b0;
    in_reset = 1'b1;
    idle_chain();
    wait_cycles(length - 1);
    @(posedge clk);
    rst_n <= 1'b1;
    // still in reset inside the tile for this cycle: this record is dropped
    ch_in_valid <= 1'b1;
    ch_in_kind <= KIND_CAND;
    ch_in_index <= 11'd2047;
    ch_in_bead <= '0;
    in_reset = 1'b0;
    received = 0;
    cands_sent = 0;
    partials_taken = 0;
    pairs_taken = 0;
    last_cand = -100;
  endtask

  task automatic finish_run(input int first_cycle);
    int limit;

    limit = cycle + 20000;
    while (received < expect_count && cycle < limit) begin
      wait_cycles(1);
    end
    wait_cycles(100);
    if (received != expect_count) begin
      fail($sformatf("%0d of %0d return records received", received, expect_count));
    end
    if (ch_out_valid || rt_valid) begin
      fail("tile not idle at the end");
    end
    $display("FIGURE tile_cycles %0d", cycle - first_cycle);
    $display("FIGURE tile_pairs %0d", pairs_taken);
    $display("FIGURE min_cand_spacing %0d", min_cand_spacing);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d returns", cycle, received, expect_count);
      $finish;
    end
  end

  string test;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "main";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ready_mode = 1;
    stall_left = 0;
    manual_ready = 1'b1;
    quiet_cycles = 0;
    cycle = 0;
    errors = 0;
    cand_seen_cycle = -100;
    min_cand_spacing = 1000;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    tile_reset_n = 1'b0;
    tile_reset_held_n = 1'b0;
    in_reset = 1'b1;
    idle_chain();
    rt_ready = 1'b0;
    sent_valid[1] = 1'b0;
    sent_valid[2] = 1'b0;
    apply_reset(RESET_CYCLES);

    if (test == "main") begin
      int start;

      ready_mode = 1;
      start = cycle;
      play(0, stim_count, 0);
      finish_run(start);
      ready_mode = 0;
      apply_reset(RESET_CYCLES);
      start = cycle;
      play(0, stim_count, 0);
      finish_run(start);
    end else if (test == "stall") begin
      int start;

      ready_mode = 2;
      start = cycle;
      play(0, stim_count, 0);
      finish_run(start);
    end else if (test == "hold") begin
      int start;

      ready_mode = 3;
      start = cycle;
      play(0, stim_count, 0);
      finish_run(start);
    end else if (test == "number") begin
      int start;

      start = cycle;
      expect_count = 0;
      number_checks();
      finish_run(start);
    end else if (test == "offer") begin
      int start;

      start = cycle;
      expect_count = 0;
      offer_checks();
      finish_run(start);
      $readmemh("tests/cases/tile/main_count.hex", counts);
      expect_count = int'(counts[1]);
      $readmemh("tests/cases/tile/main_expect.hex", expect_word);
      ready_mode = 4;
      apply_reset(RESET_CYCLES);
      start = cycle;
      play(0, stim_count, 0);
      finish_run(start);
    end else if (test == "reset") begin
      int start;

      // stop in mid-traffic at several points, reset, then replay everything
      for (int n = 0; n < 10; n++) begin
        ready_mode = n % 3;
        play(0, stim_count, cycle + 40 + 97 * n * n);
        apply_reset((n % 2 == 1) ? RESET_MIN_CYCLES : RESET_CYCLES);
      end
      ready_mode = 1;
      start = cycle;
      play(0, stim_count, 0);
      finish_run(start);
    end else begin
      fail({"unknown test ", test});
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
