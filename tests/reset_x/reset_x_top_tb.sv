// Four-state reset check of the top's netlist with its eight tiles. Every flop and SRAM
// output starts unknown, and each reset is held low for its minimum length, which for
// rst_n asserted with cfg_rst_n is the power-up minimum. From the first reset of a
// domain on, its control outputs must hold their reset values while that reset acts,
// and be known in every other cycle.
`timescale 1ns/1ps

module reset_x_top_tb;

  localparam realtime CLK_PERIOD = 0.740;
  localparam realtime CFG_CLK_PERIOD = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int POWER_UP_CFG_CYCLES = 3;
  localparam realtime SECOND_RESET_TIME = 150.0;
  localparam realtime CHECK_TIME = 160.0;
  localparam int CREDITS = 8;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // inputs at idle values: nothing offered, the peer up, scan off
  logic ie_in_valid = 1'b0;
  logic [127:0] ie_in_data = '0;
  logic ie_out_ready = 1'b1;
  logic nl_rx_valid = 1'b0;
  logic [127:0] nl_rx_data = '0;
  logic [1:0] nl_tx_credit = '0;
  logic nl_peer_up = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;

  wire ie_in_ready;
  wire ie_out_valid;
  wire [127:0] ie_out_data;
  wire [1:0] nl_rx_credit;
  wire nl_tx_valid;
  wire [127:0] nl_tx_data;
  wire nl_up;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [8:0] scan_out;

  pfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .ie_in_valid(ie_in_valid),
    .ie_in_ready(ie_in_ready),
    .ie_in_data(ie_in_data),
    .ie_out_valid(ie_out_valid),
    .ie_out_ready(ie_out_ready),
    .ie_out_data(ie_out_data),
    .nl_rx_valid(nl_rx_valid),
    .nl_rx_data(nl_rx_data),
    .nl_rx_credit(nl_rx_credit),
    .nl_tx_valid(nl_tx_valid),
    .nl_tx_data(nl_tx_data),
    .nl_tx_credit(nl_tx_credit),
    .nl_up(nl_up),
    .nl_peer_up(nl_peer_up),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Resets from the start (+first) and after SECOND_RESET_TIME (+then), each one of
  // both, rst_n, cfg_rst_n or none, and the first rising cfg_clk edge (+cfg_phase, ns).
  // +short_rst_n releases rst_n after its own minimum even when cfg_rst_n fell with it,
  // below the power-up minimum, a run that must fail.
  string first_resets = "both";
  string then_resets = "none";
  realtime cfg_phase = 1.1;
  bit short_rst_n = 1'b0;

  function automatic bit names_clk_reset(string resets);
    return resets == "both" || resets == "rst_n";
  endfunction

  function automatic bit names_cfg_reset(string resets);
    return resets == "both" || resets == "cfg_rst_n";
  endfunction

  function automatic bit known_resets(string resets);
    return resets == "both" || resets == "rst_n" || resets == "cfg_rst_n" || resets == "none";
  endfunction

  initial begin
    void'($value$plusargs("first=%s", first_resets));
    void'($value$plusargs("then=%s", then_resets));
    void'($value$plusargs("cfg_phase=%f", cfg_phase));
    short_rst_n = $test$plusargs("short_rst_n");
    if (!known_resets(first_resets) || first_resets == "none" || !known_resets(then_resets)) begin
      $fatal(1, "+first=%s +then=%s: each takes both, rst_n or cfg_rst_n, and +then also none", first_resets,
             then_resets);
    end

    // At power-up both resets are asserted. rst_n alone from the unknown start leaves the
    // clk side of the register handshake in its power-up state, which the specification
    // lets perform one access with unknown fields once the clk domain leaves reset, so
    // that start is no case of the specification. rst_n alone is run after a first reset.
    if (first_resets == "rst_n") begin
      $fatal(1, "+first=rst_n: rst_n alone is no power-up; use +first=both or cfg_rst_n with +then=rst_n");
    end
    if (cfg_phase <= 0.0 || cfg_phase > CFG_CLK_PERIOD) begin
      $fatal(1, "+cfg_phase=%f is outside one cfg_clk period", cfg_phase);
    end
  end

  // both clocks run during a reset
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0;
    #(cfg_phase);
    cfg_clk = 1'b1;
    forever #(CFG_CLK_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  int clk_edge = 0;
  int cfg_edge = 0;

  always @(posedge clk) clk_edge++;
  always @(posedge cfg_clk) cfg_edge++;

  // Each reset is asserted at a falling edge of its clock, so the next rising edge is the
  // first to sample it low, and released at the first falling edge after its minimum
  // length. When both are asserted together, rst_n also stays low until
  // POWER_UP_CFG_CYCLES cfg_clk cycles after cfg_rst_n fell, the power-up minimum. The
  // first and last edges that sample the latest reset low are kept for the checks.
  localparam int STILL_LOW = 32'h7fff_0000;

  int rst_first_edge = 0;
  int rst_last_edge = 0;
  int cfg_rst_first_edge = 0;
  int cfg_rst_last_edge = 0;
  int clk_resets = 0;
  realtime cfg_fall_time = 0.0;
  int rst_low_cycles = 0;

  task automatic pulse_rst_n(bit with_cfg_rst_n);
    rst_n = 1'b0;
    rst_first_edge = clk_edge + 1;
    rst_last_edge = STILL_LOW;
    clk_resets++;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    while (with_cfg_rst_n && !short_rst_n && $realtime < cfg_fall_time + POWER_UP_CFG_CYCLES * CFG_CLK_PERIOD) begin
      @(negedge clk);
    end
    rst_last_edge = clk_edge;
    rst_low_cycles = rst_last_edge - rst_first_edge + 1;
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_rst_n();
    cfg_rst_n = 1'b0;
    cfg_fall_time = $realtime;
    cfg_rst_first_edge = cfg_edge + 1;
    cfg_rst_last_edge = STILL_LOW;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_last_edge = cfg_edge;
    cfg_rst_n = 1'b1;
  endtask

  task automatic apply_resets(string resets);
    fork
      if (names_clk_reset(resets)) begin
        if ($realtime > 0.0) @(negedge clk);
        pulse_rst_n(names_cfg_reset(resets));
      end
      if (names_cfg_reset(resets)) begin
        if ($realtime > 0.0) @(negedge cfg_clk);
        pulse_cfg_rst_n();
      end
    join
  endtask

  initial begin
    #0;
    apply_resets(first_resets);
    #(SECOND_RESET_TIME - $realtime);
    apply_resets(then_resets);
  end

  int errors = 0;
  int clk_samples = 0;
  int cfg_samples = 0;
  int unjudged_unknown = 0;
  int credits [2] = '{0, 0};

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%.2f ns: %s", $realtime, message);
    end
  endtask

  // Control outputs by domain. The data outputs ie_out_data and nl_tx_data are
  // qualified by their valids and have no reset value, and scan_out shows the last flop
  // of each chain, which holds data in functional mode. cfg_rdata is data too, but the
  // specification clears it with cfg_rst_n, and no read is made here, so it must stay 0.
  function automatic string unknown_clk_controls();
    string names = "";
    if ($isunknown(ie_in_ready)) names = {names, " ie_in_ready"};
    if ($isunknown(ie_out_valid)) names = {names, " ie_out_valid"};
    if ($isunknown(nl_rx_credit)) names = {names, " nl_rx_credit"};
    if ($isunknown(nl_tx_valid)) names = {names, " nl_tx_valid"};
    if ($isunknown(nl_up)) names = {names, " nl_up"};
    return names;
  endfunction

  function automatic string unknown_cfg_outputs();
    string names = "";
    if ($isunknown(cfg_ack)) names = {names, " cfg_ack"};
    if ($isunknown(cfg_rdata)) names = {names, " cfg_rdata"};
    return names;
  endfunction

  // A domain's outputs are judged from its own first reset on. Until then they come from
  // flops that only that domain's reset clears, and the specification gives them no
  // value, so the clk-domain ports may stay unknown while only cfg_rst_n has acted.

  // clk domain. With L and E the first and last edges that sample rst_n low, the logic
  // enters reset at edge L + 3 and leaves it at edge E + 4, and the registered ports
  // show both one edge later.
  bit clk_judged = 1'b0;

  always @(negedge clk) begin
    string names;
    bit in_reset;

    in_reset = rst_first_edge > 0 && clk_edge >= rst_first_edge + 4 && clk_edge <= rst_last_edge + 4;
    clk_judged = clk_judged || in_reset;
    names = unknown_clk_controls();
    if (!clk_judged) begin
      unjudged_unknown += names != "";
    end else if (in_reset) begin
      clk_samples++;
      if ({ie_in_ready, ie_out_valid, nl_rx_credit, nl_tx_valid, nl_up} !== '0) begin
        fail($sformatf("clk edge %0d, in reset: ie_in_ready %b, ie_out_valid %b, nl_rx_credit %b, nl_tx_valid %b, nl_up %b, expected 0",
                       clk_edge, ie_in_ready, ie_out_valid, nl_rx_credit, nl_tx_valid, nl_up));
      end
    end else begin
      clk_samples++;
      if (names != "") begin
        fail($sformatf("clk edge %0d: unknown%s", clk_edge, names));
      end
      for (int credit_class = 0; credit_class < 2; credit_class++) begin
        credits[credit_class] += nl_rx_credit[credit_class] === 1'b1;
      end
    end
  end

  // cfg_clk domain. With L and E the first and last edges that sample cfg_rst_n low, the
  // cfg_clk side enters reset at edge L + 1 and leaves it at edge E + 2, and cfg_ack
  // shows both one edge later.
  bit cfg_judged = 1'b0;

  always @(negedge cfg_clk) begin
    string names;
    bit in_reset;

    in_reset = cfg_rst_first_edge > 0 && cfg_edge >= cfg_rst_first_edge + 2 && cfg_edge <= cfg_rst_last_edge + 2;
    cfg_judged = cfg_judged || in_reset;
    names = unknown_cfg_outputs();
    if (!cfg_judged) begin
      unjudged_unknown += names != "";
    end else if (in_reset) begin
      cfg_samples++;
      if (cfg_ack !== 1'b0 || cfg_rdata !== '0) begin
        fail($sformatf("cfg_clk edge %0d, in reset: cfg_ack %b, cfg_rdata %h, expected 0", cfg_edge, cfg_ack, cfg_rdata));
      end
    end else begin
      cfg_samples++;
      if (names != "") begin
        fail($sformatf("cfg_clk edge %0d: unknown%s", cfg_edge, names));
      end else if (cfg_rdata !== '0) begin
        fail($sformatf("cfg_clk edge %0d: cfg_rdata %h with no read", cfg_edge, cfg_rdata));
      end
    end
  end

  // The peer is up, so once our link logic leaves a reset, nl_up is 1 and a full buffer
  // of credits is returned per class.
  initial begin
    #0;
    #((then_resets == "none" ? 0.0 : SECOND_RESET_TIME) + CHECK_TIME);
    if (clk_resets > 0) begin
      if (nl_up !== 1'b1) begin
        fail($sformatf("nl_up is %b at the end", nl_up));
      end
      for (int credit_class = 0; credit_class < 2; credit_class++) begin
        if (credits[credit_class] != CREDITS * clk_resets) begin
          fail($sformatf("%0d credits of class %0d returned after %0d resets, expected %0d", credits[credit_class],
                         credit_class, clk_resets, CREDITS * clk_resets));
        end
      end
    end

    $display("reset check: top, first %s, then %s, cfg_clk phase %.2f ns, last rst_n %0d cycles low: %0d clk and %0d cfg_clk samples judged, %0d errors",
             first_resets, then_resets, cfg_phase, rst_low_cycles, clk_samples, cfg_samples, errors);
    if (clk_resets > 0) begin
      $display("reset check: credits returned: class 0 %0d, class 1 %0d", credits[0], credits[1]);
    end
    if (unjudged_unknown > 0) begin
      $display("reset check: %0d samples of a domain not yet reset had unknown outputs (not judged)", unjudged_unknown);
    end
    if (errors == 0 && clk_samples + cfg_samples > 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
      $fatal(1, "reset check failed");
    end
    $finish;
  end

endmodule
