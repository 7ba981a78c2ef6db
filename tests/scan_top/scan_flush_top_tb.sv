// Scan flush of the routed top with its hardened tiles: every chain shifts a known
// sequence from scan_in to scan_out in shift mode, and each output bit is checked
// against the input delayed by the chain's length, with the chain's inversion.
`timescale 1ns/1ps

module scan_flush_top_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 16384;
  localparam int EXTRA_CYCLES = 16;
  localparam int SEGMENT = 1024;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs held quiet, both resets asserted
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic ie_in_valid = 1'b0;
  logic [127:0] ie_in_data = '0;
  logic ie_out_ready = 1'b0;
  logic nl_peer_up = 1'b0;
  logic nl_rx_valid = 1'b0;
  logic [127:0] nl_rx_data = '0;
  logic [1:0] nl_tx_credit = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire ie_in_ready;
  wire ie_out_valid;
  wire [127:0] ie_out_data;
  wire [1:0] nl_rx_credit;
  wire nl_tx_valid;
  wire [127:0] nl_tx_data;
  wire nl_up;

  pfe_top dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .ie_in_valid(ie_in_valid),
    .ie_in_ready(ie_in_ready),
    .ie_in_data(ie_in_data),
    .ie_out_valid(ie_out_valid),
    .ie_out_ready(ie_out_ready),
    .ie_out_data(ie_out_data),
    .nl_peer_up(nl_peer_up),
    .nl_up(nl_up),
    .nl_rx_valid(nl_rx_valid),
    .nl_rx_data(nl_rx_data),
    .nl_rx_credit(nl_rx_credit),
    .nl_tx_valid(nl_tx_valid),
    .nl_tx_data(nl_tx_data),
    .nl_tx_credit(nl_tx_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 100 MHz and in phase, as in shift mode
  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int source [CHAINS];
  bit applied [CHAINS][2 * MAX_LENGTH + EXTRA_CYCLES + 1];
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  int cycles = 0;
  int seed = 1;
  int total_errors = 0;

  // Sequence on each chain's scan input: alternating bits, then a walking one and a
  // walking zero whose gaps grow by one each time, so a wrong delay cannot line up,
  // then random bits to the end. Chains start the alternation in different phases.
  function automatic bit pattern(int chain, int edge_count);
    int offset;
    int step;
    bit one;
    if (edge_count <= SEGMENT) begin
      return 1'((edge_count + chain) % 2);
    end
    if (edge_count <= 3 * SEGMENT) begin
      offset = (edge_count - SEGMENT - 1) % (2 * SEGMENT);
      one = 1'b0;
      for (step = 1; step * (step + 1) / 2 <= offset % SEGMENT + 1; step++) begin
        if (step * (step + 1) / 2 == offset % SEGMENT + 1) begin
          one = 1'b1;
        end
      end
      return (edge_count <= 2 * SEGMENT) ? one : !one;
    end
    return 1'($urandom);
  endfunction

  initial begin
    // lengths, inversions and inputs of the chains, as the netlist trace found them
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "no +invert%0d given", chain);
      end
      invert[chain] = value[0];
      if (!$value$plusargs($sformatf("source%0d=%%d", chain), source[chain])) begin
        $fatal(1, "no +source%0d given", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has a length of %0d", chain, length[chain]);
      end
      if (source[chain] < 0 || source[chain] >= CHAINS) begin
        $fatal(1, "chain %0d starts at scan_in[%0d]", chain, source[chain]);
      end
      if (length[chain] > cycles) begin
        cycles = length[chain];
      end
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = 2 * cycles + EXTRA_CYCLES;

    // Shift from the power-up state for twice the longest chain, so that every flop
    // passes the whole sequence and the checked part is longer than every chain.
    scan_en = 1'b1;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][edge_count] = pattern(chain, edge_count);
        scan_in[source[chain]] = applied[chain][edge_count];
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = applied[chain][edge_count - length[chain] + 1] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = edge_count;
            end
            errors[chain]++;
            total_errors++;
            if (total_errors <= 10) begin
              $display("ERROR chain %0d, shift %0d: scan_out is %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan flush chain %0d: %0d flops, inversion %0d, %0d bits checked, %0d errors%s", chain,
               length[chain], invert[chain], checked[chain], errors[chain],
               errors[chain] == 0 ? "" : $sformatf(" from shift %0d", first_error[chain]));
    end
    $display("scan flush: %0d chains, %0d shifts, %0d errors", CHAINS, cycles, total_errors);
    if (total_errors == 0 && checked[CHAINS-1] > 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
      $fatal(1, "scan flush failed");
    end
    $finish;
  end

endmodule
