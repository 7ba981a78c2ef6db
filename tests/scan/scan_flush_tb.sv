// Scan flush of the stitched tile netlist: every chain shifts a random pattern from
// scan_in to scan_out, and the bench checks each output bit against the input delayed
// by the chain's length.
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs held quiet, the logic in reset
  logic ch_in_valid = 1'b0;
  logic [1:0] ch_in_kind = '0;
  logic [10:0] ch_in_index = '0;
  logic [121:0] ch_in_bead = '0;
  logic rt_ready = 1'b0;
  wire ch_out_valid;
  wire [1:0] ch_out_kind;
  wire [10:0] ch_out_index;
  wire [121:0] ch_out_bead;
  wire rt_valid;
  wire rt_kind;
  wire [10:0] rt_index;
  wire [62:0] rt_force;
  wire [4:0] rt_pairs;

  pfe_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .ch_in_valid(ch_in_valid),
    .ch_in_kind(ch_in_kind),
    .ch_in_index(ch_in_index),
    .ch_in_bead(ch_in_bead),
    .ch_out_valid(ch_out_valid),
    .ch_out_kind(ch_out_kind),
    .ch_out_index(ch_out_index),
    .ch_out_bead(ch_out_bead),
    .rt_valid(rt_valid),
    .rt_ready(rt_ready),
    .rt_kind(rt_kind),
    .rt_index(rt_index),
    .rt_force(rt_force),
    .rt_pairs(rt_pairs),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  int length [CHAINS];
  bit applied [CHAINS][2 * MAX_LENGTH + EXTRA_CYCLES + 1];
  int errors = 0;
  int checked = 0;
  int cycles = 0;
  int seed = 1;

  initial begin
    // Chain lengths from the stitch's chain list. Every flop inverts (SDFH has only QN),
    // so after L shift edges scan_out shows the bit applied L-1 edges earlier, inverted
    // when L is odd.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has a length of %0d", chain, length[chain]);
      end
      if (length[chain] > cycles) begin
        cycles = length[chain];
      end
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = 2 * cycles + EXTRA_CYCLES;

    // Shift from an unknown state for twice the longest chain, so that every flop of
    // every chain passes checked bits.
    scan_en = 1'b1;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][edge_count] = 1'($urandom);
        scan_in[chain] = applied[chain][edge_count];
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = applied[chain][edge_count - length[chain] + 1] ^ length[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $error("chain %0d, shift %0d: scan_out is %b, expected %b", chain, edge_count, scan_out[chain], expected);
            end
          end
        end
      end
    end

    $display("scan flush: %0d chains, %0d shifts, %0d bits checked, %0d errors", CHAINS, cycles, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
      $fatal(1, "scan flush failed");
    end
    $finish;
  end

endmodule
