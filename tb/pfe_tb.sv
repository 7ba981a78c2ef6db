`timescale 1ns/1ps

// Self-checking testbench of pfe_top. An integration-engine model feeds home
// records and takes forces with random back-pressure, a link peer sends halo
// records and remote forces against credits and checks every flit it gets,
// and a register requester drives the four-phase port. Expected forces come
// from the step model through the case files under tests/cases.
module pfe_tb;

  // register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ERROR = 8'h02;
  localparam logic [7:0] REG_STEP = 8'h03;
  localparam logic [7:0] REG_HOME_COUNT = 8'h04;
  localparam logic [7:0] REG_HALO_COUNT = 8'h05;
  localparam logic [7:0] REG_GAMMA = 8'h06;
  localparam logic [7:0] REG_SIGMA = 8'h07;
  localparam logic [7:0] REG_A_IJ0 = 8'h08;
  localparam logic [7:0] REG_CYCLES = 8'h12;
  localparam logic [7:0] REG_PAIRS = 8'h13;
  localparam logic [7:0] REG_STALL_CYCLES = 8'h14;
  localparam logic [7:0] REG_CAND_CYCLES = 8'h15;

  localparam int ERROR_START_BUSY = 0;
  localparam int ERROR_PARAM_BUSY = 1;
  localparam int ERROR_LINK_LOST = 2;
  localparam int ERROR_HALO_OVERFLOW = 3;
  localparam int ERROR_BAD_FLIT = 4;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_CLEAR = 1;
  localparam int PHASE_BATCH = 2;
  localparam int PHASE_OUTPUT = 3;

  localparam int CREDITS = 8;
  localparam int PEER_DOWN_GRACE = 4;

  // clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  real clk_half_ns = 0.37035;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #2.5;
      cfg_clk = ~cfg_clk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         ie_in_valid = 1'b0;
  logic         ie_in_ready;
  logic [127:0] ie_in_data = '0;
  logic         ie_out_valid;
  logic         ie_out_ready = 1'b0;
  logic [127:0] ie_out_data;
  logic         nl_rx_valid = 1'b0;
  logic [127:0] nl_rx_data = '0;
  logic [1:0]   nl_rx_credit;
  logic         nl_tx_valid;
  logic [127:0] nl_tx_data;
  logic [1:0]   nl_tx_credit = 2'b00;
  logic         nl_up;
  logic         nl_peer_up = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  pfe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .ie_in_valid (ie_in_valid),
    .ie_in_ready (ie_in_ready),
    .ie_in_data  (ie_in_data),
    .ie_out_valid(ie_out_valid),
    .ie_out_ready(ie_out_ready),
    .ie_out_data (ie_out_data),
    .nl_rx_valid (nl_rx_valid),
    .nl_rx_data  (nl_rx_data),
    .nl_rx_credit(nl_rx_credit),
    .nl_tx_valid (nl_tx_valid),
    .nl_tx_data  (nl_tx_data),
    .nl_tx_credit(nl_tx_credit),
    .nl_up       (nl_up),
    .nl_peer_up  (nl_peer_up),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int protocol_errors;

  pfe_tb_protocol u_protocol (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .ie_in_valid (ie_in_valid),
    .ie_in_ready (ie_in_ready),
    .ie_in_data  (ie_in_data),
    .ie_out_valid(ie_out_valid),
    .ie_out_ready(ie_out_ready),
    .ie_out_data (ie_out_data),
    .nl_rx_credit(nl_rx_credit),
    .nl_tx_valid (nl_tx_valid),
    .nl_up       (nl_up),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .errors      (protocol_errors)
  );

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    $error("%s", message);
  endfunction

  function automatic string hex128(logic [127:0] word);
    return $sformatf("%032h", word);
  endfunction

  // case data
  logic [31:0]  case_meta [0:15];
  logic [127:0] case_home [0:1023];
  logic [127:0] case_halo [0:1023];
  logic [127:0] case_ie [0:1023];
  logic [127:0] case_tx [0:1023];
  int case_home_count;
  int case_halo_count;
  int case_pairs;
  string case_name;

  string case_root = "tests/cases";

  task automatic load_case(string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    case_meta[0] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, case_meta);
    if (case_meta[0] > 1024 || case_meta[1] > 1024) begin
      fail({"case data missing or unreadable: ", folder});
      $finish;
    end
    case_name = name;
    case_home_count = int'(case_meta[0]);
    case_halo_count = int'(case_meta[1]);
    case_pairs = int'(case_meta[2]);
    if (case_home_count > 0) begin
      $readmemh({folder, "home.hex"}, case_home);
      $readmemh({folder, "ie_out.hex"}, case_ie);
    end
    if (case_halo_count > 0) begin
      $readmemh({folder, "halo.hex"}, case_halo);
      $readmemh({folder, "nl_tx.hex"}, case_tx);
    end
  endtask

  // expected outputs of the running step
  logic [127:0] expect_ie [0:1023];
  logic [127:0] expect_tx [0:1023];
  int expect_ie_count = 0;
  int expect_tx_count = 0;
  int expect_ie_next = 0;
  int expect_tx_next = 0;
  int expect_pairs = 0;
  bit ie_checking = 1'b0;
  bit tx_checking = 1'b0;
  bit tx_resync = 1'b0;
  int tx_skipped = 0;

  task automatic arm_expect();
    for (int index = 0; index < case_home_count; index++) begin
      expect_ie[index] = case_ie[index];
    end
    for (int index = 0; index < case_halo_count; index++) begin
      expect_tx[index] = case_tx[index];
    end
    expect_ie_count = case_home_count;
    expect_tx_count = case_halo_count;
    expect_ie_next = 0;
    expect_tx_next = 0;
    expect_pairs = case_pairs;
    tx_resync = 1'b0;
    tx_skipped = 0;
    ie_checking = 1'b1;
    tx_checking = 1'b1;
  endtask

  longint last_output_cycle = 0;

  function automatic bit outputs_done();
    return (expect_ie_next >= expect_ie_count) && (expect_tx_next >= expect_tx_count);
  endfunction

  // integration engine: home records in
  logic [127:0] ie_in_queue [$];
  int ie_in_gap_percent = 20;

  always @(posedge clk) begin
    bit moved;
    moved = ie_in_valid && ie_in_ready;
    if (moved) begin
      void'(ie_in_queue.pop_front());
    end
    if (!ie_in_valid || moved) begin
      if (ie_in_queue.size() > 0 && $urandom_range(99) >= ie_in_gap_percent) begin
        ie_in_valid <= 1'b1;
        ie_in_data <= ie_in_queue[0];
      end
      else begin
        ie_in_valid <= 1'b0;
        ie_in_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // IDLE and OUTPUT as the bench sees them, for the link run (-1 elsewhere)
  bit step_window = 1'b0;
  int direct_sent [4] = '{0, 0, 0, 0};
  int direct_received [4] = '{0, 0, 0, 0};

  function automatic int seen_phase();
    if (!step_window) begin
      return 0;
    end
    if (ie_checking && expect_ie_next > 0 && expect_ie_next < expect_ie_count) begin
      return 3;
    end
    return -1;
  endfunction

  // remote forces sent by the peer and not yet seen on ie_out
  logic [127:0] remote_pending [$];
  bit remote_optional [$];
  longint remote_sent_cycle [$];
  int remote_sent = 0;
  int remote_received = 0;

  function automatic void drop_remote_pending();
    for (int index = 0; index < remote_optional.size(); index++) begin
      remote_optional[index] = 1'b1;
    end
  endfunction

  function automatic void take_remote(logic [127:0] word);
    for (int index = 0; index < remote_pending.size(); index++) begin
      if (remote_pending[index] == word) begin
        remote_pending.delete(index);
        remote_optional.delete(index);
        remote_sent_cycle.delete(index);
        remote_received++;
        if (seen_phase() >= 0) begin
          direct_received[seen_phase()]++;
        end
        return;
      end
    end
    fail({"remote force on ie_out that the peer did not send, or a repeat: ", hex128(word)});
  endfunction

  function automatic int remote_required();
    int count;
    count = 0;
    foreach (remote_optional[index]) begin
      if (!remote_optional[index]) begin
        count++;
      end
    end
    return count;
  endfunction

  // A remote force sent this long ago has reached the class 1 buffer.
  localparam int REMOTE_ARRIVAL_CYCLES = 16;

  function automatic bit remote_waiting();
    foreach (remote_pending[index]) begin
      if (!remote_optional[index] && remote_sent_cycle[index] + REMOTE_ARRIVAL_CYCLES <= cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // integration engine: forces out
  int ie_out_stall_percent = 30;
  bit bench_armed = 1'b0;
  bit last_word_home = 1'b0;
  bit remote_waited = 1'b0;

  function automatic void check_ie_word(logic [127:0] word);
    if (word[127:126] == 2'b10) begin
      take_remote(word);
      last_word_home = 1'b0;
    end
    else if (word[127:126] == 2'b11) begin
      // home and remote forces alternate while both wait
      if (last_word_home && remote_waited) begin
        fail({"two home forces in a row on ie_out while a remote force waited: ", hex128(word)});
      end
      last_word_home = 1'b1;
      remote_waited = remote_waiting();
      if (!ie_checking) begin
        fail({"home force on ie_out outside a step: ", hex128(word)});
      end
      else if (expect_ie_next >= expect_ie_count) begin
        fail({"more home forces than home beads: ", hex128(word)});
      end
      else begin
        if (word !== expect_ie[expect_ie_next]) begin
          fail($sformatf("%s: home force %0d is %s, model %s", case_name, expect_ie_next, hex128(word), hex128(expect_ie[expect_ie_next])));
        end
        expect_ie_next++;
        last_output_cycle = cycle;
      end
    end
    else begin
      fail({"ie_out word of a reserved kind: ", hex128(word)});
    end
  endfunction

  always @(posedge clk) begin
    if (bench_armed && ie_out_valid && ie_out_ready) begin
      check_ie_word(ie_out_data);
    end
    ie_out_ready <= ($urandom_range(99) >= ie_out_stall_percent);
  end

  // link peer
  logic [127:0] peer_queue0 [$];
  logic [127:0] peer_queue1 [$];
  int peer_credit [2] = '{0, 0};
  int peer_owed [2] = '{0, 0};
  int dut_credit [2] = '{0, 0};
  bit link_was_up = 1'b0;
  longint peer_down_cycle = 0;
  int peer_send_percent = 70;
  int credit_hold_percent = 30;
  bit credit_hold = 1'b0;
  int credit_allow [2] = '{-1, -1};
  int tx_received = 0;
  int tx_lost = 0;
  int rx_sent [2] = '{0, 0};
  logic [127:0] stray_flits [$];
  int credits_seen [2] = '{0, 0};

  // A run can place class 1 flits on nl_rx cycle by cycle: bit 128 of an
  // entry sends bits 127:0 in that cycle, an entry with it at 0 sends nothing.
  logic [128:0] peer_script [$];

  function automatic void receive_tx(logic [127:0] flit);
    int flit_class;
    flit_class = (flit[127:126] == 2'b01) ? 0 : 1;
    tx_received++;
    if (flit[127:126] != 2'b10) begin
      fail({"nl_tx flit that is not a force flit: ", hex128(flit)});
    end
    if (dut_credit[flit_class] <= 0) begin
      fail($sformatf("nl_tx flit of class %0d without a credit", flit_class));
    end
    else begin
      dut_credit[flit_class]--;
    end
    peer_owed[flit_class]++;
    if (!tx_checking) begin
      fail({"nl_tx flit outside a step: ", hex128(flit)});
      return;
    end
    if (tx_resync) begin
      // after a peer reset the flits in flight are lost: find where the stream goes on
      for (int skip = 0; skip <= 2 * CREDITS + 4; skip++) begin
        if (expect_tx_next + skip < expect_tx_count && flit === expect_tx[expect_tx_next + skip]) begin
          tx_skipped += skip;
          expect_tx_next += skip;
          tx_resync = 1'b0;
          break;
        end
      end
      if (tx_resync) begin
        fail({"nl_tx flit after the peer reset matches no halo force due: ", hex128(flit)});
        tx_resync = 1'b0;
      end
    end
    if (expect_tx_next >= expect_tx_count) begin
      fail({"more force flits than halo beads: ", hex128(flit)});
      return;
    end
    if (flit !== expect_tx[expect_tx_next]) begin
      fail($sformatf("%s: halo force %0d is %s, model %s", case_name, expect_tx_next, hex128(flit), hex128(expect_tx[expect_tx_next])));
    end
    expect_tx_next++;
    last_output_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    bit up;
    bit can_send [2];
    int chosen;
    logic [128:0] script_flit;
    up = bench_armed && nl_up && nl_peer_up;
    chosen = -1;

    if (!up) begin
      if (link_was_up) begin
        // the peer empties its buffer and forgets its credits
        drop_remote_pending();
        if (tx_checking && expect_tx_next < expect_tx_count) begin
          tx_resync = 1'b1;
        end
        peer_down_cycle = cycle;
      end
      link_was_up = 1'b0;
      for (int c = 0; c < 2; c++) begin
        peer_credit[c] = 0;
        peer_owed[c] = 0;
        dut_credit[c] = 0;
      end
      if (bench_armed && nl_up && cycle > peer_down_cycle + PEER_DOWN_GRACE) begin
        if (nl_tx_valid) begin
          fail("nl_tx flit while nl_peer_up is 0");
        end
        if (nl_rx_credit != 2'b00) begin
          fail("nl_rx_credit while nl_peer_up is 0");
        end
      end
      else if (nl_tx_valid) begin
        tx_lost++;
      end
      // flits sent against the rules while our side is in reset
      if (stray_flits.size() > 0) begin
        nl_rx_valid <= 1'b1;
        nl_rx_data <= stray_flits.pop_front();
      end
      else begin
        nl_rx_valid <= 1'b0;
      end
      nl_tx_credit <= 2'b00;
    end
    else begin
      if (!link_was_up) begin
        peer_owed[0] = CREDITS;
        peer_owed[1] = CREDITS;
      end
      link_was_up = 1'b1;

      // credits from the design
      for (int c = 0; c < 2; c++) begin
        if (nl_rx_credit[c]) begin
          peer_credit[c]++;
          credits_seen[c]++;
          if (peer_credit[c] > CREDITS) begin
            fail($sformatf("peer holds %0d credits of class %0d", peer_credit[c], c));
          end
        end
      end

      // flits from the design
      if (nl_tx_valid) begin
        receive_tx(nl_tx_data);
      end

      // flits to the design
      can_send[0] = peer_credit[0] > 0 && peer_queue0.size() > 0;
      can_send[1] = peer_credit[1] > 0 && peer_queue1.size() > 0;
      if (peer_script.size() > 0) begin
        script_flit = peer_script.pop_front();
        if (script_flit[128]) begin
          if (peer_credit[1] <= 0) begin
            fail({"scripted class 1 flit without a credit: ", hex128(script_flit[127:0])});
          end
          peer_queue1.push_front(script_flit[127:0]);
          chosen = 1;
        end
      end
      else if ($urandom_range(99) < peer_send_percent) begin
        if (can_send[0] && can_send[1]) begin
          chosen = $urandom_range(1);
        end
        else if (can_send[0]) begin
          chosen = 0;
        end
        else if (can_send[1]) begin
          chosen = 1;
        end
      end
      if (chosen == 0) begin
        nl_rx_valid <= 1'b1;
        nl_rx_data <= peer_queue0.pop_front();
        peer_credit[0]--;
        rx_sent[0]++;
      end
      else if (chosen == 1) begin
        logic [127:0] flit;
        flit = peer_queue1.pop_front();
        nl_rx_valid <= 1'b1;
        nl_rx_data <= flit;
        peer_credit[1]--;
        rx_sent[1]++;
        if (flit[127:126] == 2'b10) begin
          remote_pending.push_back(flit);
          remote_optional.push_back(1'b0);
          remote_sent_cycle.push_back(cycle);
          remote_sent++;
          if (seen_phase() >= 0) begin
            direct_sent[seen_phase()]++;
          end
        end
      end
      else begin
        nl_rx_valid <= 1'b0;
        nl_rx_data <= {$urandom, $urandom, $urandom, $urandom};
      end

      // credits back to the design
      for (int c = 0; c < 2; c++) begin
        if (peer_owed[c] > 0 && !credit_hold && credit_allow[c] != 0 && $urandom_range(99) >= credit_hold_percent) begin
          nl_tx_credit[c] <= 1'b1;
          peer_owed[c]--;
          dut_credit[c]++;
          if (credit_allow[c] > 0) begin
            credit_allow[c]--;
          end
        end
        else begin
          nl_tx_credit[c] <= 1'b0;
        end
      end
    end
  end

  function automatic logic [127:0] random_remote_force();
    logic [127:0] flit;
    flit = '0;
    flit[127:126] = 2'b10;
    flit[125:122] = 4'($urandom);
    flit[86:63] = 24'($urandom);
    flit[62:0] = {31'($urandom), $urandom};
    return flit;
  endfunction

  task automatic send_remote_forces(int count);
    for (int index = 0; index < count; index++) begin
      peer_queue1.push_back(random_remote_force());
    end
  endtask

  // register requester
  bit cfg_busy = 1'b0;
  longint last_ack_cycle = 0;

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    while (cfg_busy) begin
      @(posedge cfg_clk);
    end
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 400);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for %s of register 0x%02h", write ? "write" : "read", address));
    end
    read_data = cfg_rdata;
    last_ack_cycle = cycle;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 400);
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack stays 1 after the request for register 0x%02h fell", address));
    end
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, value));
    end
  endtask

  // waits
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      cfg_read(address, data);
      tries++;
    end while ((data & mask) !== value && tries < limit);
    if ((data & mask) !== value) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, waiting for 0x%08h under mask 0x%08h", what, address, data, value, mask));
    end
  endtask

  task automatic wait_outputs(longint limit, string what);
    longint started;
    started = cycle;
    while (!outputs_done() && cycle < started + limit) begin
      @(posedge clk);
    end
    if (!outputs_done()) begin
      fail($sformatf("%s: outputs incomplete after %0d cycles: %0d of %0d home forces, %0d of %0d halo forces", what, limit, expect_ie_next, expect_ie_count, expect_tx_next, expect_tx_count));
    end
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (!(link_was_up && nl_up) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!link_was_up) begin
      fail("link does not come up");
    end
  endtask

  task automatic wait_link_idle(int limit);
    int waited;
    waited = 0;
    while (waited < limit && (peer_queue0.size() > 0 || peer_queue1.size() > 0 || remote_required() > 0 || peer_credit[0] != CREDITS || peer_credit[1] != CREDITS || peer_owed[0] != 0 || peer_owed[1] != 0)) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic check_link_idle(string what);
    wait_link_idle(4000);
    if (remote_required() != 0) begin
      fail($sformatf("%s: %0d remote forces never reached ie_out", what, remote_required()));
    end
    for (int c = 0; c < 2; c++) begin
      if (peer_credit[c] != CREDITS) begin
        fail($sformatf("%s: peer holds %0d credits of class %0d with the link idle, not %0d", what, peer_credit[c], c, CREDITS));
      end
    end
  endtask

  // Inputs driven from tasks change on the falling edge: Verilator lets a
  // process resumed at a rising edge update signals before the flops of that
  // edge sample them.
  task automatic drive_rst_n(logic value);
    @(negedge clk);
    rst_n = value;
  endtask

  task automatic drive_cfg_rst_n(logic value);
    @(negedge cfg_clk);
    cfg_rst_n = value;
  endtask

  task automatic drive_peer_up(logic value);
    @(negedge clk);
    nl_peer_up = value;
  endtask

  // resets
  task automatic reset_all(int length);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    nl_peer_up = 1'b0;
    ie_checking = 1'b0;
    tx_checking = 1'b0;
    drop_remote_pending();
    wait_clk(length);
    bench_armed = 1'b1;
    drive_rst_n(1'b1);
    drive_cfg_rst_n(1'b1);
    wait_clk(4);
    drive_peer_up(1'b1);
    wait_link_up();
  endtask

  // step sequence
  task automatic write_parameters();
    cfg_write(REG_STEP, case_meta[3]);
    cfg_write(REG_GAMMA, case_meta[4]);
    cfg_write(REG_SIGMA, case_meta[5]);
    for (int index = 0; index < 10; index++) begin
      cfg_write(REG_A_IJ0 + 8'(index), case_meta[6 + index]);
    end
  endtask

  task automatic queue_records(int home_first, int halo_first);
    for (int index = home_first; index < case_home_count; index++) begin
      ie_in_queue.push_back(case_home[index]);
    end
    for (int index = halo_first; index < case_halo_count; index++) begin
      peer_queue0.push_back(case_halo[index]);
    end
  endtask

  task automatic wait_records_stored(int home_count, int halo_count, string what);
    longint started;
    started = cycle;
    while ((ie_in_queue.size() > 0 || peer_queue0.size() > 0) && cycle < started + 20000) begin
      @(posedge clk);
    end
    wait_register(REG_HOME_COUNT, 32'hFFFF_FFFF, 32'(home_count), 20, {what, " home records stored"});
    wait_register(REG_HALO_COUNT, 32'hFFFF_FFFF, 32'(halo_count), 20, {what, " halo records stored"});
  endtask

  longint step_start_cycle;
  logic [31:0] last_cycles;
  logic [31:0] last_pairs;
  logic [31:0] last_stall_cycles;
  logic [31:0] last_cand_cycles;

  // ie_in is closed from the cycle after START until OUTPUT has ended. The
  // ready seen at one edge is judged at the next, so that a flit seen at the
  // same edge as the last output counts as moved.
  logic ie_in_ready_seen = 1'b0;

  always @(posedge clk) begin
    if (ie_in_ready_seen && step_window && !outputs_done()) begin
      fail($sformatf("ie_in_ready is 1 during a step (%0d of %0d home forces, %0d of %0d halo forces)", expect_ie_next, expect_ie_count, expect_tx_next, expect_tx_count));
    end
    ie_in_ready_seen <= (ie_in_ready === 1'b1);
  end

  task automatic start_step();
    cfg_write(REG_CTRL, 32'h1);
    step_start_cycle = last_ack_cycle;
    step_window = 1'b1;
  endtask

  task automatic finish_step(int home_after, int halo_after, string what);
    longint limit;
    limit = 64'(8 * ((case_home_count + 127) / 128) * (case_home_count + case_halo_count) * 16 + 40000);
    wait_outputs(limit, what);
    step_window = 1'b0;
    wait_register(REG_STATUS, 32'h0000_000F, 32'h0000_0002, 20, {what, " STATUS done"});
    ie_checking = 1'b0;
    tx_checking = 1'b0;
    cfg_read(REG_CYCLES, last_cycles);
    cfg_read(REG_PAIRS, last_pairs);
    cfg_read(REG_STALL_CYCLES, last_stall_cycles);
    cfg_read(REG_CAND_CYCLES, last_cand_cycles);
    if (last_pairs != 32'(expect_pairs)) begin
      fail($sformatf("%s: PAIRS reads %0d, model %0d", what, last_pairs, expect_pairs));
    end
    check_counters(what);
    if (home_after >= 0) begin
      wait_register(REG_HOME_COUNT, 32'hFFFF_FFFF, 32'(home_after), 10, {what, " HOME_COUNT after the step"});
    end
    if (halo_after >= 0) begin
      wait_register(REG_HALO_COUNT, 32'hFFFF_FFFF, 32'(halo_after), 10, {what, " HALO_COUNT after the step"});
    end
    $display("step %s: home %0d halo %0d pairs %0d cycles %0d cand_cycles %0d stall_cycles %0d", what, case_home_count, case_halo_count, last_pairs, last_cycles, last_cand_cycles, last_stall_cycles);
  endtask

  // Counters against what the bench saw. START is performed at most
  // CFG_ACK_CYCLES before its acknowledge is seen, and OUTPUT ends with the
  // last output word.
  localparam int CFG_ACK_CYCLES = 60;
  localparam int CAND_INTERVAL = 4;

  task automatic check_counters(string what);
    longint seen;
    longint least_cand;
    int batches;
    int home_left;
    batches = (case_home_count + 127) / 128;
    if (expect_ie_count + expect_tx_count > 0) begin
      seen = last_output_cycle - step_start_cycle;
      if (longint'(last_cycles) < seen - 4 || longint'(last_cycles) > seen + CFG_ACK_CYCLES) begin
        fail($sformatf("%s: CYCLES reads %0d, the bench saw %0d from START's acknowledge to the last output", what, last_cycles, seen));
      end
    end
    else if (last_cycles < 256) begin
      fail($sformatf("%s: CYCLES reads %0d, below the 256 cycles of CLEAR", what, last_cycles));
    end

    // every candidate above a batch's first home bead is sent, one per 4 cycles at most
    least_cand = 0;
    for (int batch = 0; batch < batches; batch++) begin
      home_left = case_home_count - 128 * batch - 1;
      if (home_left + case_halo_count > 1) begin
        least_cand += CAND_INTERVAL * (home_left + case_halo_count - 1);
      end
    end
    if (longint'(last_cand_cycles) < least_cand || last_cand_cycles > last_cycles) begin
      fail($sformatf("%s: CAND_CYCLES reads %0d, outside %0d to CYCLES %0d", what, last_cand_cycles, least_cand, last_cycles));
    end
    if (batches == 0 && last_cand_cycles != 0) begin
      fail($sformatf("%s: CAND_CYCLES reads %0d in a step without batches", what, last_cand_cycles));
    end
    if (last_stall_cycles > last_cand_cycles || (batches == 0 && last_stall_cycles != 0)) begin
      fail($sformatf("%s: STALL_CYCLES reads %0d, above CAND_CYCLES %0d", what, last_stall_cycles, last_cand_cycles));
    end

    // with 8 candidates or fewer a tile always has a free slot
    if (case_home_count + case_halo_count <= 8 && last_stall_cycles != 0) begin
      fail($sformatf("%s: STALL_CYCLES reads %0d with %0d candidates", what, last_stall_cycles, case_home_count + case_halo_count));
    end
  endtask

  // one whole step of a case, records loaded in IDLE
  task automatic run_case(string name);
    load_case(name);
    write_parameters();
    queue_records(0, 0);
    wait_records_stored(case_home_count, case_halo_count, name);
    arm_expect();
    start_step();
    finish_step(0, 0, name);
  endtask

  // runs
  string test_name = "normal";
  longint watchdog_cycles;

  task automatic test_normal();
    ie_out_stall_percent = 30;
    credit_hold_percent = 40;
    send_remote_forces(40);
    run_case("normal");
    send_remote_forces(20);
    ie_out_stall_percent = 60;
    run_case("link_a");
    check_link_idle("normal");
  endtask

  task automatic test_workload();
    real rate;
    ie_out_stall_percent = 0;
    credit_hold_percent = 0;
    ie_in_gap_percent = 0;
    peer_send_percent = 100;
    run_case("workload");
    rate = real'(last_pairs) / real'(last_cand_cycles);
    $display("FIGURE pairs_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", last_cycles);
    $display("FIGURE stall_cycles %0d", last_stall_cycles);
    check_link_idle("workload");
  endtask

  task automatic test_counts_small();
    string names [12] = '{"count_0_0", "count_0_5", "count_1_0", "count_1_4", "count_2_0", "count_2_6", "count_9_3", "count_10_3", "count_11_3", "count_127_0", "count_129_7", "count_130_2"};
    ie_out_stall_percent = 10;
    credit_hold_percent = 10;
    foreach (names[index]) begin
      run_case(names[index]);
    end
    check_link_idle("counts_small");
  endtask

  task automatic test_counts_large();
    logic [127:0] extra_home;
    logic [127:0] extra_halo;
    logic [31:0] error_bits;
    ie_out_stall_percent = 0;
    credit_hold_percent = 0;
    ie_in_gap_percent = 0;
    peer_send_percent = 100;

    // 1,024 home beads: a further record must wait
    load_case("count_1_1024");
    extra_home = case_home[0];
    load_case("count_1024_8");
    write_parameters();
    queue_records(0, 0);
    ie_in_queue.push_back(extra_home);
    wait_clk(1200);
    wait_register(REG_HOME_COUNT, 32'hFFFF_FFFF, 32'd1024, 20, "count_1024_8 home records stored");
    wait_register(REG_HALO_COUNT, 32'hFFFF_FFFF, 32'd8, 20, "count_1024_8 halo records stored");
    if (ie_in_queue.size() != 1) begin
      fail($sformatf("ie_in took a record beyond 1,024 (%0d left of 1)", ie_in_queue.size()));
    end
    arm_expect();
    start_step();
    finish_step(1, 0, "count_1024_8");

    // the waiting record is home bead 0 of the next step, with 1,024 halo records and a 1,025th
    load_case("count_1_1024");
    write_parameters();
    queue_records(1, 0);
    extra_halo = case_halo[5];
    extra_halo[121:98] = 24'h00ABCD;
    peer_queue0.push_back(extra_halo);
    wait_records_stored(1, 1024, "count_1_1024");
    cfg_read(REG_ERROR, error_bits);
    if (error_bits !== 32'(1 << ERROR_HALO_OVERFLOW)) begin
      fail($sformatf("ERROR reads 0x%08h after a 1,025th halo record, expected HALO_OVERFLOW alone", error_bits));
    end
    cfg_write(REG_ERROR, 32'(1 << ERROR_HALO_OVERFLOW));
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing HALO_OVERFLOW");
    arm_expect();
    start_step();
    finish_step(0, 0, "count_1_1024");

    // the last force-store row, filled by the step before, is cleared
    run_case("count_0_1024");
    check_link_idle("counts_large");
  endtask

  // Both bead stores full in one step: 1,024 home and 1,024 halo beads, with
  // back-pressure on ie_out and credits held back. Outside sign-off's bench
  // runs for its length (make bench-full).
  task automatic test_full_stores();
    ie_out_stall_percent = 20;
    credit_hold_percent = 20;
    run_case("count_1024_1024");
    expect_register(REG_ERROR, 32'h0, "ERROR after a step with both stores full");
    check_link_idle("full_stores");
  endtask

  task automatic test_distinct();
    ie_out_stall_percent = 20;
    credit_hold_percent = 20;
    run_case("distinct");
    check_link_idle("distinct");
  endtask

  // link traffic in every phase
  int phase_remote_sent [4];
  int phase_remote_received [4];
  int phase_reads [4];
  bit poll_status = 1'b0;

  task automatic status_poller();
    logic [31:0] status;
    int sent_before;
    int received_before;
    int phase;
    while (poll_status) begin
      sent_before = remote_sent;
      received_before = remote_received;
      cfg_read(REG_STATUS, status);
      phase = int'(status[3:2]);
      phase_reads[phase]++;
      if (remote_sent > sent_before) begin
        phase_remote_sent[phase]++;
      end
      if (remote_received > received_before) begin
        phase_remote_received[phase]++;
      end

      // leave the port free for the main sequence
      repeat (2) @(negedge cfg_clk);
    end
  endtask

  // keeps remote forces coming while the STATUS poller runs
  task automatic remote_feeder();
    while (poll_status) begin
      if (peer_queue1.size() < 3) begin
        send_remote_forces(1);
      end
      wait_clk($urandom_range(1, 12));
    end
  endtask

  task automatic test_link();
    string phase_names [4] = '{"IDLE", "CLEAR", "BATCH", "OUTPUT"};
    ie_out_stall_percent = 40;
    credit_hold_percent = 50;
    peer_send_percent = 60;
    for (int phase = 0; phase < 4; phase++) begin
      phase_remote_sent[phase] = 0;
      phase_remote_received[phase] = 0;
      phase_reads[phase] = 0;
    end

    load_case("link_a");
    write_parameters();
    queue_records(0, 0);
    poll_status = 1'b1;
    fork
      status_poller();
      remote_feeder();
    join_none
    wait_records_stored(case_home_count, case_halo_count, "link_a");
    arm_expect();

    // halo records of the next step, interleaved with the remote forces
    start_step();
    load_case("link_b");
    for (int index = 0; index < 8; index++) begin
      peer_queue0.push_back(case_halo[index]);
    end
    load_case("link_a");
    finish_step(0, -1, "link_a");
    poll_status = 1'b0;
    $display("link: %0d remote forces sent, %0d received, %0d still queued", remote_sent, remote_received, peer_queue1.size());
    wait_clk(200);
    // CLEAR and BATCH from the STATUS reads, IDLE and OUTPUT seen directly
    for (int phase = 0; phase < 4; phase++) begin
      if (phase == PHASE_CLEAR || phase == PHASE_BATCH) begin
        $display("link phase %s: %0d STATUS reads, remote forces sent during %0d of them, received during %0d", phase_names[phase], phase_reads[phase], phase_remote_sent[phase], phase_remote_received[phase]);
        if (phase_remote_sent[phase] == 0 || phase_remote_received[phase] == 0) begin
          fail({"no remote force moved in phase ", phase_names[phase]});
        end
      end
      else begin
        $display("link phase %s: %0d remote forces sent, %0d received", phase_names[phase], direct_sent[phase], direct_received[phase]);
        if (direct_sent[phase] == 0 || direct_received[phase] == 0) begin
          fail({"no remote force moved in phase ", phase_names[phase]});
        end
      end
    end

    load_case("link_b");
    wait_register(REG_HALO_COUNT, 32'hFFFF_FFFF, 32'd8, 20, "halo records held through link_a");
    write_parameters();
    queue_records(0, 8);
    wait_records_stored(case_home_count, case_halo_count, "link_b");
    arm_expect();
    start_step();
    finish_step(0, 0, "link_b");
    link_drop();
    partial_credit_drop(3, 3, "link, first");
    partial_credit_drop(0, 7, "link, second");
    check_link_idle("link");
  endtask

  // The peer's reset while the next step's halo records wait in the class 0
  // buffer: the receiver empties it, and only records sent after the peer is
  // up again belong to the next step.
  task automatic link_drop();
    logic [127:0] lost [0:2];
    logic [127:0] kept [0:1];
    int waited;
    load_case("link_drop");
    $readmemh({case_root, "/link_drop/lost.hex"}, lost);
    kept[0] = case_halo[0];
    kept[1] = case_halo[1];

    // a home-only step, held in OUTPUT by ie_out back-pressure
    wait_link_idle(4000);
    load_case("count_127_0");
    write_parameters();
    queue_records(0, 0);
    wait_records_stored(case_home_count, case_halo_count, "count_127_0");
    arm_expect();
    ie_out_stall_percent = 100;
    start_step();
    wait_register(REG_STATUS, 32'h0000_000C, 32'(PHASE_OUTPUT << 2), 40, "count_127_0 reaches OUTPUT");
    for (int index = 0; index < 3; index++) begin
      peer_queue0.push_back(lost[index]);
    end
    waited = 0;
    while ((peer_queue0.size() > 0 || peer_owed[0] != 0 || peer_owed[1] != 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (peer_queue0.size() > 0) begin
      fail("link_drop: the peer could not send 3 halo records in OUTPUT");
    end
    wait_clk(20);
    expect_register(REG_HALO_COUNT, 32'h0, "HALO_COUNT with 3 halo records waiting in OUTPUT");

    // the peer's reset, then 2 other records
    drive_peer_up(1'b0);
    wait_clk(10);
    drive_peer_up(1'b1);
    wait_link_up();
    for (int index = 0; index < 2; index++) begin
      peer_queue0.push_back(kept[index]);
    end
    waited = 0;
    while (peer_queue0.size() > 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    ie_out_stall_percent = 40;
    finish_step(0, 2, "count_127_0 with a peer reset in OUTPUT");
    expect_register(REG_ERROR, 32'h0, "ERROR after a peer reset with no flit in flight");

    // the next step has the 2 records sent after the peer's reset only
    load_case("link_drop");
    write_parameters();
    queue_records(0, 2);
    wait_records_stored(case_home_count, case_halo_count, "link_drop");
    arm_expect();
    start_step();
    finish_step(0, 0, "link_drop");
  endtask

  // The peer's reset after it has returned only some of its first credits,
  // with no flit sent: no flit was lost, so LINK_LOST stays 0.
  task automatic partial_credit_drop(int class0, int class1, string what);
    wait_link_idle(4000);
    drive_peer_up(1'b0);
    credit_allow[0] = class0;
    credit_allow[1] = class1;
    wait_clk(20);
    drive_peer_up(1'b1);
    wait_link_up();
    partial_credit_check(class0, class1, what);
  endtask

  // the second half: the peer is up and returns class0 and class1 credits
  task automatic partial_credit_check(int class0, int class1, string what);
    int waited;
    waited = 0;
    while ((dut_credit[0] != class0 || dut_credit[1] != class1) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (dut_credit[0] != class0 || dut_credit[1] != class1) begin
      fail($sformatf("%s: the peer returned %0d and %0d credits, not %0d and %0d", what, dut_credit[0], dut_credit[1], class0, class1));
    end
    wait_clk(10);
    drive_peer_up(1'b0);
    wait_clk(20);
    expect_register(REG_ERROR, 32'h0, {what, " peer reset after part of the first credits"});
    credit_allow[0] = -1;
    credit_allow[1] = -1;
    drive_peer_up(1'b1);
    wait_link_up();
  endtask

  // rst_n and the peer's reset in mid-traffic
  task automatic test_reset();
    logic [31:0] data;
    logic [127:0] stray;
    logic [31:0] error_bits;
    ie_out_stall_percent = 20;
    credit_hold_percent = 30;

    // our reset in mid-step, with remote forces and link traffic going
    load_case("reset_before");
    write_parameters();
    queue_records(0, 0);
    wait_records_stored(case_home_count, case_halo_count, "reset_before");
    arm_expect();
    send_remote_forces(200);
    start_step();
    wait_register(REG_STATUS, 32'h0000_000C, 32'(PHASE_BATCH << 2), 40, "reset_before reaches BATCH");
    wait_clk(1500);
    drive_rst_n(1'b0);
    step_window = 1'b0;
    ie_checking = 1'b0;
    tx_checking = 1'b0;
    drop_remote_pending();

    // the next step's first records wait on ie_in through the reset
    wait_clk(8);
    load_case("reset_after");
    queue_records(0, 0);

    // flits on nl_rx in reset are ignored
    stray = case_halo[0];
    stray[121:98] = 24'hFEDCBA;
    stray_flits.push_back(stray);
    stray_flits.push_back(random_remote_force());
    wait_clk(4);

    // a register request that meets rst_n is performed after it
    fork
      begin
        cfg_read(REG_STEP, data);
      end
      begin
        wait_clk(6);
        drive_rst_n(1'b1);
      end
    join
    if (data !== 32'h0) begin
      fail($sformatf("STEP read across rst_n returns 0x%08h, expected its reset value 0", data));
    end
    expect_register(REG_STATUS, 32'h0000_0030, "STATUS after rst_n");
    expect_register(REG_ERROR, 32'h0, "ERROR after rst_n");
    expect_register(REG_PAIRS, 32'h0, "PAIRS after rst_n");
    expect_register(REG_GAMMA, 32'h0, "GAMMA after rst_n");

    // a full step after the reset
    write_parameters();
    wait_records_stored(case_home_count, case_halo_count, "reset_after");
    arm_expect();
    start_step();
    finish_step(0, 0, "reset_after");
    check_link_idle("after rst_n");

    // the peer's reset with our flits in flight
    load_case("reset_after");
    write_parameters();
    queue_records(0, 0);
    wait_records_stored(case_home_count, case_halo_count, "peer reset step");
    arm_expect();
    start_step();
    while (expect_tx_next < 20 && !outputs_done()) begin
      @(posedge clk);
    end
    credit_hold = 1'b1;
    wait_clk(40);
    if (dut_credit[1] == CREDITS) begin
      fail("no force flit in flight before the peer reset");
    end
    drive_peer_up(1'b0);
    wait_clk(30);
    credit_hold = 1'b0;
    drive_peer_up(1'b1);
    wait_outputs(40000, "peer reset step");
    step_window = 1'b0;
    wait_register(REG_STATUS, 32'h0000_000F, 32'h0000_0002, 20, "peer reset step STATUS done");
    ie_checking = 1'b0;
    tx_checking = 1'b0;
    $display("peer reset: %0d force flits lost in flight, %0d skipped in the stream", tx_lost, tx_skipped);
    cfg_read(REG_ERROR, error_bits);
    if (error_bits !== 32'(1 << ERROR_LINK_LOST)) begin
      fail($sformatf("ERROR reads 0x%08h after the peer reset with flits in flight, expected LINK_LOST alone", error_bits));
    end
    cfg_write(REG_ERROR, 32'(1 << ERROR_LINK_LOST));

    // a full step after it
    run_case("reset_after");
    expect_register(REG_ERROR, 32'h0, "ERROR after the step that follows the peer reset");
    check_link_idle("after the peer reset");

    // the peer's reset with every credit back loses nothing
    drive_peer_up(1'b0);
    wait_clk(20);
    drive_peer_up(1'b1);
    wait_link_up();
    expect_register(REG_ERROR, 32'h0, "ERROR after a peer reset with no flit in flight");
    check_link_idle("after the idle peer reset");
  endtask

  // resets at their minimum length in each cycle of a register access
  task automatic pulse_resets(bit clk_side, bit cfg_side);
    fork
      begin
        if (clk_side) begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (8) @(negedge clk);
          rst_n = 1'b1;
        end
      end
      begin
        if (cfg_side) begin
          @(negedge cfg_clk);
          cfg_rst_n = 1'b0;
          cfg_req = 1'b0;
          repeat (4) @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
        end
      end
    join
  endtask

  int race_before = 0;
  int race_after = 0;
  int race_abandoned = 0;

  // one access raced by a reset that starts `offset` clk cycles after the request
  task automatic reset_race(bit write, bit clk_side, bit cfg_side, int offset);
    logic [31:0] before_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] after;
    int acks;
    int waited;
    bit abandoned;
    string what;
    what = $sformatf("%s, %s%s reset at clk cycle %0d", write ? "write" : "read", clk_side ? "rst_n" : "", cfg_side ? (clk_side ? " and cfg_rst_n" : "cfg_rst_n") : "", offset);
    before_value = 32'($urandom) & 32'h00FF_FFFF;
    before_value[23] = 1'b1;
    before_value[0] = 1'b1;
    new_value = ~before_value & 32'h00FF_FFFF;
    cfg_write(REG_STEP, before_value);

    // a negative offset starts the reset before the request
    cfg_busy = 1'b1;
    acks = 0;
    abandoned = 1'b0;
    data = 32'hDEAD_BEEF;
    if (offset >= 0) begin
      @(negedge cfg_clk);
      cfg_we = write;
      cfg_addr = REG_STEP;
      cfg_wdata = write ? new_value : 32'h0;
      cfg_req = 1'b1;
    end
    fork
      begin
        if (offset >= 0) begin
          wait_clk(offset);
        end
        pulse_resets(clk_side, cfg_side);
      end
      begin
        if (offset < 0) begin
          wait_clk(-offset);
          @(negedge cfg_clk);
          cfg_we = write;
          cfg_addr = REG_STEP;
          cfg_wdata = write ? new_value : 32'h0;
          cfg_req = 1'b1;
        end

        // requester: four phases, or give up under cfg_rst_n
        waited = 0;
        while (waited < 300) begin
          @(posedge cfg_clk);
          waited++;
          if (!cfg_rst_n) begin
            abandoned = 1'b1;
            break;
          end
          if (cfg_ack === 1'b1) begin
            acks++;
            data = cfg_rdata;
            @(negedge cfg_clk);
            cfg_req = 1'b0;
            break;
          end
        end
        if (!abandoned) begin
          while (cfg_ack !== 1'b0 && waited < 600) begin
            @(posedge cfg_clk);
            waited++;
          end
        end
      end
    join
    cfg_req = 1'b0;

    // no further acknowledge for this request
    repeat (12) @(posedge cfg_clk);
    if (cfg_ack !== 1'b0) begin
      fail({what, ": cfg_ack is 1 with no request"});
    end
    cfg_busy = 1'b0;
    if (!link_was_up) begin
      wait_link_up();
    end

    if (!abandoned && acks != 1) begin
      fail({what, ": request was not acknowledged"});
    end
    if (abandoned) begin
      race_abandoned++;
    end
    if (cfg_side && !clk_side) begin
      if (!abandoned && !write && data !== before_value) begin
        fail($sformatf("%s: read returns 0x%08h, STEP holds 0x%08h", what, data, before_value));
      end
      cfg_read(REG_STEP, after);
      if (write ? (after !== before_value && after !== new_value) : (after !== before_value)) begin
        fail($sformatf("%s: STEP reads 0x%08h afterwards", what, after));
      end
    end
    else begin
      if (!abandoned && !write && data !== before_value && data !== 32'h0) begin
        fail($sformatf("%s: read returns 0x%08h, neither STEP's value 0x%08h nor its reset value", what, data, before_value));
      end
      cfg_read(REG_STEP, after);
      if (write ? (after !== 32'h0 && after !== new_value) : (after !== 32'h0)) begin
        fail($sformatf("%s: STEP reads 0x%08h afterwards", what, after));
      end
      // a request that starts in rst_n is performed after it
      if (offset < 0 && !cfg_side && (write ? (after !== new_value) : (data !== 32'h0))) begin
        fail($sformatf("%s: the access was not performed after the reset (read 0x%08h, STEP 0x%08h)", what, data, after));
      end
      if (!abandoned && clk_side) begin
        if (write ? (after === new_value) : (data === 32'h0)) begin
          race_after++;
        end
        else begin
          race_before++;
        end
      end
    end
  endtask

  task automatic test_reset_min();
    logic [31:0] home_count;
    ie_out_stall_percent = 10;
    credit_hold_percent = 10;

    // the first link-up after rst_n from the start state: the peer returns
    // 5 and 2 of its first credits, then resets
    partial_credit_check(5, 2, "reset_min");

    // every clk cycle of a read and of a write, each reset alone and both
    for (int write = 0; write < 2; write++) begin
      for (int offset = -8; offset < 48; offset++) begin
        reset_race(write[0], 1'b1, 1'b0, offset);
      end
      for (int offset = 0; offset < 48; offset += 6) begin
        reset_race(write[0], 1'b0, 1'b1, offset);
        reset_race(write[0], 1'b1, 1'b1, offset);
      end
    end

    $display("rst_n races: %0d accesses performed before the reset, %0d after it, %0d abandoned under cfg_rst_n", race_before, race_after, race_abandoned);

    // an access in the first cfg_clk cycle after each reset ends
    cfg_write(REG_STEP, 32'h00A5_5A01);
    pulse_resets(1'b0, 1'b1);
    expect_register(REG_STEP, 32'h00A5_5A01, "STEP read in the first cycle after cfg_rst_n");
    pulse_resets(1'b1, 1'b0);
    expect_register(REG_STEP, 32'h0, "STEP read in the first cycle after rst_n");
    cfg_write(REG_STEP, 32'h005A_A502);
    pulse_resets(1'b1, 1'b1);
    expect_register(REG_STEP, 32'h0, "STEP read in the first cycle after both resets");
    wait_link_up();

    // cfg_rst_n alone leaves the step and the records alone
    load_case("count_129_7");
    write_parameters();
    queue_records(0, 0);
    wait_records_stored(case_home_count, case_halo_count, "count_129_7");
    arm_expect();
    start_step();
    wait_clk(300);
    pulse_resets(1'b0, 1'b1);
    repeat (4) @(posedge cfg_clk);
    finish_step(0, 0, "count_129_7 with cfg_rst_n in the step");

    // both resets together at their minimum length, then a step
    load_case("count_10_3");
    write_parameters();
    queue_records(0, 0);
    wait_records_stored(case_home_count, case_halo_count, "count_10_3");
    pulse_resets(1'b1, 1'b1);
    wait_link_up();
    expect_register(REG_HOME_COUNT, 32'h0, "HOME_COUNT after both resets");
    write_parameters();
    queue_records(0, 0);
    wait_records_stored(case_home_count, case_halo_count, "count_10_3 after both resets");
    arm_expect();
    start_step();
    finish_step(0, 0, "count_10_3");
    check_link_idle("reset_min");
  endtask

  // register port
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] stored [0:12];
    logic [31:0] masks [0:12];
    logic [7:0] addresses [0:12];
    logic [127:0] bad;
    ie_out_stall_percent = 20;
    credit_hold_percent = 20;

    // reset values
    expect_register(REG_STATUS, 32'h0000_0030, "STATUS after reset");
    for (int address = 0; address < 8'h16; address++) begin
      if (address != REG_STATUS) begin
        expect_register(8'(address), 32'h0, "reset value");
      end
    end
    for (int address = 8'h16; address < 8'h20; address++) begin
      expect_register(8'(address), 32'h0, "unmapped address");
    end
    expect_register(8'h80, 32'h0, "unmapped address");
    expect_register(8'hFF, 32'h0, "unmapped address");

    // read and write
    addresses[0] = REG_STEP;
    masks[0] = 32'h00FF_FFFF;
    addresses[1] = REG_GAMMA;
    masks[1] = 32'h0000_00FF;
    addresses[2] = REG_SIGMA;
    masks[2] = 32'h0000_00FF;
    for (int index = 3; index < 13; index++) begin
      addresses[index] = REG_A_IJ0 + 8'(index - 3);
      masks[index] = 32'h0000_00FF;
    end
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 13; index++) begin
        pattern = (round == 0) ? 32'hFFFF_FFFF : $urandom;
        cfg_write(addresses[index], pattern);
        stored[index] = pattern & masks[index];
      end
      for (int index = 0; index < 13; index++) begin
        expect_register(addresses[index], stored[index], "read back");
      end
    end

    // read-only and unmapped writes are ignored, CTRL reads 0
    for (int address = 8'h01; address < 8'h16; address++) begin
      if (address == REG_STATUS || address == REG_HOME_COUNT || address == REG_HALO_COUNT || address >= REG_CYCLES) begin
        cfg_write(8'(address), 32'hFFFF_FFFF);
      end
    end
    cfg_write(8'h16, 32'hFFFF_FFFF);
    cfg_write(8'hFF, 32'hFFFF_FFFF);
    cfg_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_STATUS, 32'h0000_0030, "STATUS after writes to read-only registers");
    expect_register(REG_HOME_COUNT, 32'h0, "HOME_COUNT after a write");
    expect_register(REG_HALO_COUNT, 32'h0, "HALO_COUNT after a write");
    for (int address = REG_CYCLES; address <= REG_CAND_CYCLES; address++) begin
      expect_register(8'(address), 32'h0, "counter after a write");
    end
    expect_register(8'h16, 32'h0, "unmapped address after a write");
    expect_register(8'hFF, 32'h0, "unmapped address after a write");
    expect_register(REG_CTRL, 32'h0, "CTRL");
    expect_register(REG_ERROR, 32'h0, "ERROR after writes");
    for (int index = 0; index < 13; index++) begin
      expect_register(addresses[index], stored[index], "read back after other writes");
    end

    // reserved flit kinds set BAD_FLIT and return their credits
    bad = random_remote_force();
    bad[127:126] = 2'b00;
    peer_queue1.push_back(bad);
    bad[127:126] = 2'b11;
    peer_queue1.push_back(bad);
    wait_link_idle(400);
    expect_register(REG_ERROR, 32'(1 << ERROR_BAD_FLIT), "ERROR after reserved flits");
    cfg_write(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, 32'(1 << ERROR_BAD_FLIT), "ERROR after writing 0");

    // START while busy, parameter writes refused while busy
    load_case("params");
    write_parameters();
    queue_records(0, 0);
    wait_records_stored(case_home_count, case_halo_count, "params");
    arm_expect();
    start_step();
    expect_register(REG_PAIRS, 32'h0, "PAIRS at the start of a step");
    cfg_read(REG_STATUS, data);
    if (data[0] !== 1'b1 || data[1] !== 1'b0 || data[3:2] == 2'd0) begin
      fail($sformatf("STATUS reads 0x%08h early in a step", data));
    end
    cfg_write(REG_CTRL, 32'h1);
    expect_register(REG_ERROR, 32'((1 << ERROR_BAD_FLIT) | (1 << ERROR_START_BUSY)), "ERROR after START while busy");
    wait_register(REG_STATUS, 32'h0000_000C, 32'(PHASE_BATCH << 2), 40, "params reaches BATCH");
    cfg_write(REG_STEP, ~case_meta[3]);
    cfg_write(REG_GAMMA, ~case_meta[4]);
    cfg_write(REG_SIGMA, ~case_meta[5]);
    for (int index = 0; index < 10; index++) begin
      cfg_write(REG_A_IJ0 + 8'(index), ~case_meta[6 + index]);
    end
    expect_register(REG_ERROR, 32'((1 << ERROR_BAD_FLIT) | (1 << ERROR_START_BUSY) | (1 << ERROR_PARAM_BUSY)), "ERROR after parameter writes while busy");
    expect_register(REG_STEP, case_meta[3], "STEP after a refused write");
    expect_register(REG_GAMMA, case_meta[4], "GAMMA after a refused write");
    finish_step(0, 0, "params");
    expect_register(REG_A_IJ0 + 8'd9, case_meta[15], "A_IJ9 after a refused write");

    // write 1 to clear, one bit at a time
    cfg_write(REG_ERROR, 32'(1 << ERROR_START_BUSY));
    expect_register(REG_ERROR, 32'((1 << ERROR_BAD_FLIT) | (1 << ERROR_PARAM_BUSY)), "ERROR after clearing START_BUSY");
    cfg_write(REG_ERROR, 32'(1 << ERROR_BAD_FLIT));
    expect_register(REG_ERROR, 32'(1 << ERROR_PARAM_BUSY), "ERROR after clearing BAD_FLIT");
    cfg_write(REG_ERROR, 32'hFFFF_FFFF);
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing all");

    // counters hold after the step
    expect_register(REG_PAIRS, 32'(case_pairs), "PAIRS after the step");
    check_link_idle("registers");
  endtask

  function automatic logic [127:0] zero_home_force(int index, logic [127:0] record);
    logic [127:0] word;
    word = '0;
    word[127:126] = 2'b11;
    word[97:87] = 11'(index);
    word[86:63] = record[121:98];
    return word;
  endfunction

  // Home records offered while START is written belong to the step if they
  // move in or before the cycle of the write, and to the next step after it.
  // They match nothing, so each adds one zero force wherever it lands.
  task automatic start_race();
    logic [127:0] extra [0:31];
    logic [31:0] count;
    int taken;
    int left;
    load_case("start_race");
    $readmemh({case_root, "/start_race/extra.hex"}, extra);
    write_parameters();
    queue_records(0, 0);
    wait_records_stored(case_home_count, case_halo_count, "start_race");
    arm_expect();
    ie_in_gap_percent = 0;
    for (int index = 0; index < 32; index++) begin
      ie_in_queue.push_back(extra[index]);
    end
    start_step();
    cfg_read(REG_HOME_COUNT, count);
    taken = int'(count) - case_home_count;
    $display("start race: %0d of 32 records offered with START moved before it", taken);
    if (taken < 0 || taken > 32) begin
      fail($sformatf("start_race: HOME_COUNT reads %0d in the step", count));
      taken = 0;
    end
    for (int index = 0; index < taken; index++) begin
      expect_ie[case_home_count + index] = zero_home_force(case_home_count + index, extra[index]);
    end
    expect_ie_count = case_home_count + taken;
    case_home_count = expect_ie_count;
    finish_step(-1, 0, "start_race");
    left = 32 - taken;
    wait_register(REG_HOME_COUNT, 32'hFFFF_FFFF, 32'(left), 20, "records left after the START race");

    // a step of the records that waited
    for (int index = 0; index < left; index++) begin
      expect_ie[index] = zero_home_force(index, extra[taken + index]);
    end
    case_name = "start_race leftovers";
    case_home_count = left;
    case_halo_count = 0;
    case_pairs = 0;
    expect_ie_count = left;
    expect_tx_count = 0;
    expect_ie_next = 0;
    expect_tx_next = 0;
    expect_pairs = 0;
    ie_checking = 1'b1;
    tx_checking = 1'b1;
    start_step();
    finish_step(0, 0, "start_race leftovers");
    ie_in_gap_percent = 20;
  endtask

  // review cases: wrap, tags, the next step's halo records in OUTPUT
  task automatic test_review();
    logic [127:0] next_halo [0:7];
    logic [127:0] next_home;
    ie_out_stall_percent = 50;
    credit_hold_percent = 30;
    load_case("next_b");
    for (int index = 0; index < 8; index++) begin
      next_halo[index] = case_halo[index];
    end
    next_home = case_home[0];

    load_case("wrap");
    write_parameters();
    queue_records(0, 0);
    wait_records_stored(case_home_count, case_halo_count, "wrap");
    arm_expect();
    start_step();
    while (expect_ie_next == 0) begin
      @(posedge clk);
    end
    for (int index = 0; index < 8; index++) begin
      peer_queue0.push_back(next_halo[index]);
    end
    ie_in_queue.push_back(next_home);
    finish_step(-1, -1, "wrap");
    wait_register(REG_HALO_COUNT, 32'hFFFF_FFFF, 32'd8, 20, "next step's halo records after OUTPUT");
    wait_register(REG_HOME_COUNT, 32'hFFFF_FFFF, 32'd1, 20, "next step's home record after OUTPUT");

    load_case("next_b");
    write_parameters();
    queue_records(1, 8);
    wait_records_stored(case_home_count, case_halo_count, "next_b");
    arm_expect();
    start_step();
    finish_step(0, 0, "next_b");
    run_case("boundary");
    start_race();
    check_link_idle("review");
  endtask

  // class 1 credits
  function automatic bit remote_is_pending(logic [127:0] word);
    foreach (remote_pending[index]) begin
      if (remote_pending[index] == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_ie_out_valid(string what);
    int waited;
    waited = 0;
    while (ie_out_valid !== 1'b1 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (ie_out_valid !== 1'b1) begin
      fail({what, ": the remote force does not reach ie_out"});
    end
  endtask

  // A force flit, then a reserved flit `offset` cycles later, with ie_out
  // empty and ready: the force's move and the drop free one entry each, and
  // at one offset they fall in the same cycle.
  task automatic credit_pair(int offset);
    logic [127:0] force_flit;
    logic [127:0] bad;
    int seen;
    string what;
    what = $sformatf("credits, reserved flit %0d cycles after a force", offset);
    wait_link_idle(400);
    if (peer_credit[1] != CREDITS) begin
      fail($sformatf("%s: the peer holds %0d class 1 credits before the flits", what, peer_credit[1]));
    end
    force_flit = random_remote_force();
    bad = random_remote_force();
    bad[127:126] = 2'b00;
    seen = credits_seen[1];
    peer_script.push_back({1'b1, force_flit});
    for (int index = 1; index < offset; index++) begin
      peer_script.push_back('0);
    end
    peer_script.push_back({1'b1, bad});
    wait_clk(offset + 60);
    if (credits_seen[1] - seen != 2 || peer_credit[1] != CREDITS) begin
      fail($sformatf("%s: %0d class 1 credits came back for 2 freed entries, the peer holds %0d", what, credits_seen[1] - seen, peer_credit[1]));
    end
    if (remote_is_pending(force_flit)) begin
      fail({what, ": the force did not move on ie_out"});
    end
  endtask

  // remote forces at full rate, one flit in about eight of a reserved kind
  task automatic credit_stream(int count, int stall_percent);
    logic [127:0] flit;
    int reserved;
    ie_out_stall_percent = stall_percent;
    reserved = 0;
    for (int index = 0; index < count; index++) begin
      flit = random_remote_force();
      if ($urandom_range(7) == 0) begin
        flit[127:126] = $urandom_range(1) ? 2'b11 : 2'b00;
        reserved++;
      end
      peer_queue1.push_back(flit);
    end
    wait_link_idle(2000);
    $display("credits: %0d class 1 flits, %0d of them reserved, ie_out stalled %0d%%: the peer holds %0d of %0d class 1 credits", count, reserved, stall_percent, peer_credit[1], CREDITS);
    check_link_idle($sformatf("credits, stream with %0d reserved flits", reserved));
  endtask

  // A remote force waits on ie_out while the link is down. Its entry is one
  // of the 8 credits returned at link-up, so its move returns none.
  task automatic credit_wait_across_link_down();
    logic [127:0] flit;
    int seen;
    int waited;
    wait_link_idle(400);
    ie_out_stall_percent = 100;
    wait_clk(4);
    flit = random_remote_force();
    peer_queue1.push_back(flit);
    wait_ie_out_valid("credits, force waiting across link-down");
    wait_clk(10);
    drive_peer_up(1'b0);
    wait_clk(20);
    drive_peer_up(1'b1);
    wait_link_up();
    waited = 0;
    while (peer_credit[1] != CREDITS && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (peer_credit[1] != CREDITS) begin
      fail($sformatf("credits, force waiting across link-down: the peer holds %0d class 1 credits after link-up", peer_credit[1]));
    end
    wait_clk(20);
    if (!remote_is_pending(flit)) begin
      fail("credits, force waiting across link-down: the force moved while ie_out_ready was 0");
    end
    seen = credits_seen[1];
    ie_out_stall_percent = 0;
    waited = 0;
    while (remote_is_pending(flit) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (remote_is_pending(flit)) begin
      fail("credits, force waiting across link-down: the force never moved on ie_out");
    end
    wait_clk(60);
    $display("credits: force waiting across link-down, %0d class 1 credits after its move", credits_seen[1] - seen);
    if (credits_seen[1] != seen) begin
      fail($sformatf("credits, force waiting across link-down: %0d class 1 credits after its move, expected none", credits_seen[1] - seen));
    end
  endtask

  // As above, with a second remote force, sent after link-up, waiting behind the
  // first in the class 1 buffer. When ready rises the first moves in the cycle in
  // which the second is taken, and only the second's move returns a credit.
  task automatic credit_wait_with_next_behind();
    logic [127:0] first;
    logic [127:0] second;
    int seen;
    int waited;
    string what;
    what = "credits, force waiting across link-down with the next behind it";
    wait_link_idle(400);
    ie_out_stall_percent = 100;
    wait_clk(4);
    first = random_remote_force();
    peer_queue1.push_back(first);
    wait_ie_out_valid(what);
    wait_clk(10);
    drive_peer_up(1'b0);
    wait_clk(20);
    drive_peer_up(1'b1);
    wait_link_up();
    waited = 0;
    while (peer_credit[1] != CREDITS && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (peer_credit[1] != CREDITS) begin
      fail($sformatf("%s: the peer holds %0d class 1 credits after link-up", what, peer_credit[1]));
    end
    second = random_remote_force();
    peer_queue1.push_back(second);
    wait_clk(30);
    if (!remote_is_pending(first) || !remote_is_pending(second)) begin
      fail({what, ": a force moved while ie_out_ready was 0"});
    end
    seen = credits_seen[1];
    ie_out_stall_percent = 0;
    waited = 0;
    while ((remote_is_pending(first) || remote_is_pending(second)) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (remote_is_pending(first) || remote_is_pending(second)) begin
      fail({what, ": a force never moved on ie_out"});
    end
    wait_clk(60);
    $display("credits: force waiting across link-down with the next behind it, %0d class 1 credits after the moves", credits_seen[1] - seen);
    if (credits_seen[1] - seen != 1 || peer_credit[1] != CREDITS) begin
      fail($sformatf("%s: %0d class 1 credits after the moves, expected 1; the peer holds %0d", what, credits_seen[1] - seen, peer_credit[1]));
    end
  endtask

  // A remote force taken into the ie_out register before the link fell moves
  // `offset` cycles around link-up (the bench's ready rises at the edge after
  // negedge 20 + offset, the peer's nl_peer_up at negedge 20). Whatever the
  // cycle, exactly 8 class 1 credits come back after link-up.
  task automatic credit_move_at_link_up(int offset);
    logic [127:0] flit;
    string what;
    what = $sformatf("credits, force moving at link-up %0d", offset);
    wait_link_idle(400);
    ie_out_stall_percent = 100;
    wait_clk(4);
    flit = random_remote_force();
    peer_queue1.push_back(flit);
    wait_ie_out_valid(what);
    wait_clk(10);
    @(negedge clk);
    nl_peer_up = 1'b0;
    for (int count = 1; count <= 28; count++) begin
      @(negedge clk);
      if (count == 20) begin
        nl_peer_up = 1'b1;
      end
      if (count == 20 + offset) begin
        ie_out_stall_percent = 0;
      end
    end
    wait_link_up();
    wait_clk(80);
    if (remote_is_pending(flit)) begin
      fail({what, ": the force never moved on ie_out"});
    end
    if (peer_credit[1] != CREDITS) begin
      fail($sformatf("%s: the peer holds %0d class 1 credits after link-up, not %0d", what, peer_credit[1], CREDITS));
    end
  endtask

  task automatic test_credits_drop();
    credit_hold_percent = 0;
    peer_send_percent = 100;
    ie_out_stall_percent = 0;
    for (int offset = 1; offset <= 6; offset++) begin
      credit_pair(offset);
    end
    credit_stream(200, 0);
    credit_stream(200, 20);
    expect_register(REG_ERROR, 32'(1 << ERROR_BAD_FLIT), "ERROR after reserved flits");
    check_link_idle("credits_drop");
  endtask

  // Both credit runs in one, the reserved kinds' error cleared between them
  task automatic test_credits();
    test_credits_drop();
    cfg_write(REG_ERROR, 32'(1 << ERROR_BAD_FLIT));
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing BAD_FLIT");
    test_credits_link();
  endtask

  task automatic test_credits_link();
    credit_hold_percent = 0;
    peer_send_percent = 100;
    credit_wait_across_link_down();
    credit_wait_with_next_behind();
    for (int offset = -4; offset <= 3; offset++) begin
      credit_move_at_link_up(offset);
    end
    ie_out_stall_percent = 0;
    expect_register(REG_ERROR, 32'h0, "ERROR after link resets with no flit of ours in flight");
    check_link_idle("credits_link");
  endtask

  // A normal step runs at the chain's rate, one candidate every 4 cycles, so a
  // batch's CAND_CYCLES may only add its drain to 4 cycles per candidate gap:
  // the last candidate's slot in tile 7 (about 52 cycles) and the merge's
  // pop, sum and force-store write behind it (12).
  localparam int RATE_DRAIN_CYCLES = 64;

  task automatic check_rate(string what);
    int batches;
    int candidates;
    int batch_candidates;
    longint bound;
    real per_candidate;
    batches = (case_home_count + 127) / 128;
    candidates = 0;
    bound = 0;
    for (int batch = 0; batch < batches; batch++) begin
      batch_candidates = case_home_count - 128 * batch - 1 + case_halo_count;
      candidates += batch_candidates;
      bound += CAND_INTERVAL * (batch_candidates - 1) + RATE_DRAIN_CYCLES;
    end
    per_candidate = real'(last_cand_cycles) / real'(candidates);
    $display("rate %s: %0d candidates, CAND_CYCLES %0d (%0.3f per candidate, at most %0d), STALL_CYCLES %0d, PAIRS %0d", what, candidates, last_cand_cycles, per_candidate, bound, last_stall_cycles, last_pairs);
    if (longint'(last_cand_cycles) > bound) begin
      fail($sformatf("%s: CAND_CYCLES %0d over %0d candidates (%0.3f per candidate), above %0d", what, last_cand_cycles, candidates, per_candidate, bound));
    end
  endtask

  task automatic test_rate_normal();
    string names [2] = '{"rate_space", "rate_cube_20000"};
    ie_out_stall_percent = 0;
    credit_hold_percent = 0;
    ie_in_gap_percent = 0;
    peer_send_percent = 100;
    foreach (names[index]) begin
      run_case(names[index]);
      check_rate(names[index]);
    end
    check_link_idle("rate_normal");
  endtask

  // watchdog, about twice each run's length
  function automatic longint run_limit(string name);
    case (name)
      "workload": return 90000;
      "counts_small": return 60000;
      "counts_large": return 80000;
      "full_stores": return 250000;
      "reset": return 60000;
      "reset_min": return 120000;
      default: return 40000;
    endcase
  endfunction

  task automatic watchdog();
    wait (cycle > watchdog_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    $finish;
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_root=%s", case_root));
    watchdog_cycles = run_limit(test_name);
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    fork
      watchdog();
    join_none
    $display("run %s, clk half period %0.4f ns", test_name, clk_half_ns);
    if (test_name == "reset_min") begin
      credit_allow[0] = 5;
      credit_allow[1] = 2;
    end
    reset_all(20);
    case (test_name)
      "normal": test_normal();
      "workload": test_workload();
      "counts_small": test_counts_small();
      "counts_large": test_counts_large();
      "full_stores": test_full_stores();
      "distinct": test_distinct();
      "link": test_link();
      "reset": test_reset();
      "reset_min": test_reset_min();
      "registers": test_registers();
      "review": test_review();
      "credits": test_credits();
      "credits_drop": test_credits_drop();
      "credits_link": test_credits_link();
      "rate_normal": test_rate_normal();
      default: fail({"unknown test ", test_name});
    endcase
    wait_clk(20);
    if (failures == 0 && protocol_errors == 0) begin
      $display("run %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d failures, %0d protocol errors", failures, protocol_errors);
    end
    $finish;
  end

endmodule
