// Top-level smoke check: steps with home and halo records, a credit-returning
// link peer and the register port. It checks phases, counts, credits and
// handshakes, not force values. Runs: +test=step (default), reset (rst_n and
// cfg_rst_n in mid-traffic at their minimum lengths), link (peer down in
// OUTPUT), rate (one batch of full matches) and full (1,024 records of each
// kind). The bench drives and samples on falling edges, away from the
// design's rising edges.
module pfe_top_smoke_tb;

  localparam int HOME = 150;
  localparam int HALO = 13;
  localparam int REMOTE = 6;
  localparam int CLK_HALF = 370;
  localparam int CFG_HALF = 2500;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         ie_in_valid;
  logic         ie_in_ready;
  logic [127:0] ie_in_data;
  logic         ie_out_valid;
  logic         ie_out_ready;
  logic [127:0] ie_out_data;
  logic         nl_rx_valid;
  logic [127:0] nl_rx_data;
  logic [1:0]   nl_rx_credit;
  logic         nl_tx_valid;
  logic [127:0] nl_tx_data;
  logic [1:0]   nl_tx_credit;
  logic         nl_up;
  logic         nl_peer_up;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  int errors;
  string test;

  always #(CLK_HALF) clk = !clk;
  always #(CFG_HALF) cfg_clk = !cfg_clk;

  pfe_top dut (.*);

  task automatic fail(string message);
    $display("BENCH ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // register port
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    @(negedge cfg_clk);
    while (!cfg_ack) @(negedge cfg_clk);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    @(negedge cfg_clk);
    while (cfg_ack) @(negedge cfg_clk);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    cfg_read(address, value);
    if (value != expected) fail($sformatf("%s reads %0h, expected %0h", name, value, expected));
  endtask

  // positions all within one cutoff, so every pair is computed
  function automatic logic [121:0] bead(int index, int id);
    logic [121:0] record;
    record = '0;
    record[15:0] = 16'(1000 + 31 * (index % 128));
    record[31:16] = 16'(2000 + 17 * (index % 200));
    record[47:32] = 16'(3000 + 11 * (index % 300));
    record[63:48] = 16'(index * 5);
    record[97:96] = 2'(index % 4);
    record[121:98] = 24'(id);
    return record;
  endfunction

  // link peer and integration engine state
  int peer_credit [2];
  int peer_owed;
  int halo_sent;
  int halo_limit;
  int remote_sent;
  int remote_limit;
  int tx_seen;
  int tx_lost;
  logic allow_loss;
  int remote_seen;
  int home_seen;
  logic [20:0] sum [3];
  logic ready_often;
  logic reset_acted;

  // peer transmitter: halo records on class 0, remote forces on class 1
  always @(negedge clk) begin
    if (!(reset_acted && nl_up && nl_peer_up)) begin
      peer_credit[0] = 0;
      peer_credit[1] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      if (reset_acted && nl_rx_credit[c]) begin
        peer_credit[c] = peer_credit[c] + 1;
        if (peer_credit[c] > 8) fail($sformatf("peer holds %0d credits of class %0d", peer_credit[c], c));
      end
    end
    nl_rx_valid = 1'b0;
    if (nl_up && nl_peer_up && ($urandom_range(0, 3) != 0)) begin
      if (halo_sent < halo_limit && peer_credit[0] > 0) begin
        nl_rx_valid = 1'b1;
        nl_rx_data = {2'b01, 4'(halo_sent), bead(1024 + halo_sent, 24'h200000 + halo_sent)};
        peer_credit[0] = peer_credit[0] - 1;
        halo_sent++;
      end else if (remote_sent < remote_limit && peer_credit[1] > 0) begin
        nl_rx_valid = 1'b1;
        nl_rx_data = {2'b10, 4'hA, 35'd0, 24'(24'h300000 + remote_sent), 63'(remote_sent + 1)};
        peer_credit[1] = peer_credit[1] - 1;
        remote_sent++;
      end
    end
  end

  // peer receiver: 8 initial credits, then one per flit after a random delay
  always @(negedge clk) begin
    nl_tx_credit = '0;
    if (!(reset_acted && nl_up && nl_peer_up)) begin
      peer_owed = 8;
    end else begin
      if (nl_tx_valid) begin
        if (nl_tx_data[127:126] != 2'b10) fail("nl_tx flit is not a force flit");
        // flits in flight when the peer went down are lost
        if (allow_loss && (nl_tx_data[86:63] > 24'(32'h200000 + tx_seen + tx_lost))) begin
          tx_lost = int'(nl_tx_data[86:63]) - 32'h200000 - tx_seen;
        end
        if (nl_tx_data[86:63] != 24'(32'h200000 + tx_seen + tx_lost)) fail($sformatf("halo force %0d has ID %h", tx_seen, nl_tx_data[86:63]));
        if (nl_tx_data[125:122] != 4'(tx_seen + tx_lost)) fail("halo force tag");
        for (int axis = 0; axis < 3; axis++) sum[axis] = sum[axis] + nl_tx_data[21*axis +: 21];
        tx_seen++;
        peer_owed++;
      end
      if (peer_owed > 0 && $urandom_range(0, 2) == 0) begin
        nl_tx_credit[1] = 1'b1;
        peer_owed--;
      end
    end
  end

  // integration engine: home forces in index order and passed remote forces
  always @(negedge clk) begin
    // the word moves at the coming rising edge
    ie_out_ready = ready_often ? ($urandom_range(0, 3) != 0) : ($urandom_range(0, 3) == 0);
    if (reset_acted && ie_out_valid && ie_out_ready) begin
      if (ie_out_data[127:126] == 2'b11) begin
        if (ie_out_data[97:87] != 11'(home_seen)) fail($sformatf("home force %0d has index %0d", home_seen, ie_out_data[97:87]));
        if (ie_out_data[86:63] != 24'(32'h100000 + home_seen)) fail("home force ID");
        for (int axis = 0; axis < 3; axis++) sum[axis] = sum[axis] + ie_out_data[21*axis +: 21];
        home_seen++;
      end else if (ie_out_data[127:126] == 2'b10) begin
        if (ie_out_data[86:63] != 24'(32'h300000 + remote_seen)) fail("remote force order");
        remote_seen++;
      end else begin
        fail("ie_out word of unknown kind");
      end
    end
  end

  // control outputs are known once reset has acted

  always @(negedge clk) begin
    if (reset_acted && $isunknown({ie_in_ready, ie_out_valid, nl_tx_valid, nl_rx_credit, nl_up})) begin
      fail("clk-domain control output unknown");
    end
  end

  logic cfg_reset_acted = 1'b0;

  initial begin
    repeat (4) @(negedge cfg_clk);
    cfg_reset_acted = 1'b1;
  end

  always @(negedge cfg_clk) begin
    if (cfg_reset_acted && $isunknown(cfg_ack)) fail("cfg_ack unknown");
  end

  // watchdog
  initial begin
    #(400_000_000);
    $display("BENCH FAIL: watchdog (home %0d halo sent %0d, credits %0d %0d)", home_seen, halo_sent, peer_credit[0], peer_credit[1]);
    $finish;
  end

  task automatic clear_counts();
    halo_sent = 0;
    remote_sent = 0;
    tx_seen = 0;
    tx_lost = 0;
    remote_seen = 0;
    home_seen = 0;
    for (int axis = 0; axis < 3; axis++) sum[axis] = '0;
  endtask

  // home records on ie_in, halo records and remote forces from the peer
  int sent;

  task automatic load_records(input int home, input int halo, input int remote);
    logic accepted;
    halo_limit = halo;
    remote_limit = remote;
    sent = 0;
    accepted = 1'b0;
    while (sent < home) begin
      @(negedge clk);
      if (accepted) sent++;
      if (ie_in_valid && !accepted) begin
      end else if (sent < home && $urandom_range(0, 4) != 0) begin
        ie_in_valid = 1'b1;
        ie_in_data = {6'h3F, bead(sent, 32'h100000 + sent)};
      end else begin
        ie_in_valid = 1'b0;
      end
      // the transfer at the coming rising edge
      accepted = ie_in_valid && ie_in_ready;
    end
    ie_in_valid = 1'b0;
    wait (halo_sent == halo);
    repeat (40) @(negedge clk);
    expect_register(8'h04, home, "HOME_COUNT");
    expect_register(8'h05, (halo > 1024) ? 1024 : halo, "HALO_COUNT");
  endtask

  // one step, checked at the ports
  task automatic run_step(input int home, input int halo, input int remote, input logic [31:0] error_after = 0);
    logic [31:0] value;
    logic [3:0] phases_seen;
    int expected_pairs;

    phases_seen = '0;
    cfg_write(8'h00, 32'd1);
    cfg_write(8'h00, 32'd1);
    cfg_write(8'h06, 32'd99);
    expect_register(8'h02, 32'h3, "ERROR after START and GAMMA while busy");
    cfg_write(8'h02, 32'h3);
    expect_register(8'h06, 32'd20, "GAMMA");
    do begin
      cfg_read(8'h01, value);
      phases_seen[value[3:2]] = 1'b1;
    end while (value[0]);
    if (!value[1]) fail("STATUS.done not set");
    if (home > 100 && (!phases_seen[2] || !phases_seen[3])) fail($sformatf("phases seen in STATUS %b", phases_seen));
    wait (remote_seen == remote);
    repeat (20) @(negedge clk);
    if (home_seen != home) fail($sformatf("%0d home forces", home_seen));
    if (tx_seen + tx_lost != halo) fail($sformatf("%0d halo forces and %0d lost", tx_seen, tx_lost));
    for (int axis = 0; axis < 3; axis++) begin
      if (tx_lost == 0 && sum[axis] != '0) fail($sformatf("forces do not cancel on axis %0d: %0d", axis, sum[axis]));
    end
    expected_pairs = home * (home - 1) / 2 + home * halo;
    expect_register(8'h13, expected_pairs, "PAIRS");
    cfg_read(8'h12, value);
    $display("CYCLES %0d", value);
    cfg_read(8'h14, value);
    $display("STALL_CYCLES %0d", value);
    cfg_read(8'h15, value);
    $display("CAND_CYCLES %0d", value);
    if (value == 0) fail("CAND_CYCLES is zero");
    expect_register(8'h04, 0, "HOME_COUNT after the step");
    expect_register(8'h05, 0, "HALO_COUNT after the step");
    expect_register(8'h02, error_after, "ERROR after the step");
    if (peer_credit[0] != 8 || peer_credit[1] != 8) fail($sformatf("peer credits %0d %0d at the end", peer_credit[0], peer_credit[1]));
  endtask

  task automatic program_parameters();
    cfg_write(8'h03, 32'h123456);
    cfg_write(8'h06, 32'd20);
    cfg_write(8'h07, 32'd30);
    for (int k = 0; k < 10; k++) cfg_write(8'h08 + 8'(k), 32'(25 + k));
    expect_register(8'h03, 32'h123456, "STEP");
    expect_register(8'h11, 32'd34, "A_IJ9");
  endtask

  initial begin
    logic [31:0] value;
    int pairs_measured;

    errors = 0;
    if (!$value$plusargs("test=%s", test)) test = "step";
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ie_in_valid = 1'b0;
    ie_in_data = '0;
    nl_rx_valid = 1'b0;
    nl_rx_data = '0;
    nl_tx_credit = '0;
    nl_peer_up = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ready_often = 1'b0;
    reset_acted = 1'b0;
    allow_loss = 1'b0;
    halo_limit = 0;
    remote_limit = 0;
    peer_credit[0] = 0;
    peer_credit[1] = 0;
    clear_counts();

    // no port is active in reset, even with the inputs active; the design's
    // assertions are off until the reset has acted on a random start state
    $assertoff(0, dut);
    ie_in_valid = 1'b1;
    repeat (8) @(negedge clk);
    reset_acted = 1'b1;
    $asserton(0, dut);
    repeat (12) begin
      @(negedge clk);
      if (ie_in_ready || ie_out_valid || nl_tx_valid || nl_up || (nl_rx_credit != 2'd0) || (cfg_reset_acted && cfg_ack)) begin
        fail("a port is active in reset");
      end
    end
    ie_in_valid = 1'b0;
    nl_peer_up = 1'b0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    if (!ie_in_ready) fail("ie_in_ready is low in IDLE");
    if (!nl_up) fail("nl_up is low after reset");
    if (nl_rx_credit != 2'd0) fail("credits returned while the peer is down");
    nl_peer_up = 1'b1;
    repeat (20) @(negedge clk);

    program_parameters();
    expect_register(8'h01, 32'h30, "STATUS before the step");
    load_records(HOME, HALO, REMOTE);
    run_step(HOME, HALO, REMOTE);

    // short steps whose last PARTIAL and first UNLOADs meet in one bank
    clear_counts();
    load_records(2, 0, 0);
    run_step(2, 0, 0);
    clear_counts();
    load_records(9, 3, 0);
    run_step(9, 3, 0);

    // one batch against many halo candidates, every pair matching
    if (test == "rate") begin
      clear_counts();
      ready_often = 1'b1;
      load_records(128, 1024, 0);
      run_step(128, 1024, 0);
      cfg_read(8'h13, value);
      pairs_measured = value;
      cfg_read(8'h15, value);
      $display("pairs per CAND cycle %0d.%02d", pairs_measured / value, (100 * pairs_measured / value) % 100);
    end

    // full stores: the 1,025th home record waits, the 1,025th halo record is
    // dropped with its credit returned, and rst_n empties both counts
    if (test == "full") begin
      int accepted;
      clear_counts();
      load_records(0, 1025, 0);
      expect_register(8'h02, 32'h8, "ERROR after a halo overflow");
      if (peer_credit[0] != 8) fail($sformatf("peer holds %0d class 0 credits after the overflow", peer_credit[0]));

      // home records offered back to back, 1,100 cycles
      accepted = 0;
      @(negedge clk);
      ie_in_valid = 1'b1;
      ie_in_data = {6'h0, bead(0, 32'h100000)};
      repeat (1100) begin
        if (ie_in_valid && ie_in_ready) accepted++;
        @(negedge clk);
      end
      ie_in_valid = 1'b0;
      if (accepted != 1024) fail($sformatf("%0d home records accepted", accepted));
      expect_register(8'h04, 1024, "HOME_COUNT when full");
      expect_register(8'h05, 1024, "HALO_COUNT when full");
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      repeat (40) @(negedge clk);
      expect_register(8'h04, 0, "HOME_COUNT after rst_n");
      expect_register(8'h05, 0, "HALO_COUNT after rst_n");
    end

    // the peer goes down in OUTPUT with force flits outstanding
    if (test == "link") begin
      nl_peer_up = 1'b0;
      repeat (20) @(negedge clk);
      nl_peer_up = 1'b1;
      repeat (40) @(negedge clk);
      expect_register(8'h02, 0, "ERROR after an idle link drop");
      clear_counts();
      load_records(20, 100, 0);
      allow_loss = 1'b1;
      fork
        run_step(20, 100, 0, 32'h4);
        begin
          wait (tx_seen == 30);
          nl_peer_up = 1'b0;
          repeat (30) @(negedge clk);
          if (nl_tx_valid) fail("nl_tx_valid while the peer is down");
          nl_peer_up = 1'b1;
        end
      join
    end

    if (test == "reset") begin
      // rst_n for its minimum of 8 cycles in mid-step, with a read waiting on it
      clear_counts();
      load_records(HOME, HALO, 0);
      cfg_write(8'h00, 32'd1);
      do cfg_read(8'h01, value); while (value[3:2] != 2'd2);
      fork
        begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (8) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (3) @(negedge clk);
          cfg_read(8'h04, value);
          if (value != 0) fail($sformatf("HOME_COUNT %0d read across rst_n", value));
        end
      join
      expect_register(8'h01, 32'h30, "STATUS after rst_n");
      expect_register(8'h06, 32'd0, "GAMMA after rst_n");

      // a write that meets rst_n is performed once after it
      fork
        cfg_write(8'h06, 32'd77);
        begin
          wait (cfg_req);
          rst_n = 1'b0;
          repeat (40) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      expect_register(8'h06, 32'd77, "GAMMA written across rst_n");
      repeat (40) @(negedge clk);
      repeat (40) @(negedge clk);
      if (peer_credit[0] != 8 || peer_credit[1] != 8) fail("credits not restored after rst_n");

      // cfg_rst_n for its minimum of 4 cfg_clk cycles in mid-access
      @(negedge cfg_clk);
      cfg_we = 1'b1;
      cfg_addr = 8'h03;
      cfg_wdata = 32'h654321;
      cfg_req = 1'b1;
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      cfg_req = 1'b0;
      repeat (4) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      if (cfg_ack) fail("cfg_ack high after cfg_rst_n");
      cfg_read(8'h01, value);
      if (value != 32'h30) fail($sformatf("STATUS %h in the first access after cfg_rst_n", value));

      // a full step after both resets
      program_parameters();
      clear_counts();
      ready_often = 1'b1;
      load_records(HOME, HALO, REMOTE);
      run_step(HOME, HALO, REMOTE);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
