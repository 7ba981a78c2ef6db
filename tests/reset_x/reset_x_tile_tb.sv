// Four-state reset check of the tile's netlist: every flop starts unknown, rst_n is held
// low for its minimum length, and the control outputs must be 0 while the reset acts and
// known from then on. With +traffic, records are offered during the reset, and a short
// batch follows from the first cycle after it.
`timescale 1ns/1ps

module reset_x_tile_tb;

  localparam realtime CLK_PERIOD = 0.740;
  localparam int RESET_CYCLES = 2;
  localparam int CHECK_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;
  localparam int RECORD_SPACING = 4;
  localparam int CANDIDATES = 8;
  localparam logic [1:0] KIND_PARAM = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_CAND = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // inputs at idle values, scan off
  logic ch_in_valid = 1'b0;
  logic [1:0] ch_in_kind = '0;
  logic [10:0] ch_in_index = '0;
  logic [121:0] ch_in_bead = '0;
  logic rt_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire ch_out_valid;
  wire [1:0] ch_out_kind;
  wire [10:0] ch_out_index;
  wire [121:0] ch_out_bead;
  wire rt_valid;
  wire rt_kind;
  wire [10:0] rt_index;
  wire [62:0] rt_force;
  wire [4:0] rt_pairs;
  wire [7:0] scan_out;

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

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Control outputs. The payloads (ch_out_kind, ch_out_index, ch_out_bead, rt_kind,
  // rt_index, rt_force, rt_pairs) are qualified by their valid and have no reset value,
  // and scan_out shows the last flop of each chain, which holds data in functional mode.
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(ch_out_valid)) names = {names, " ch_out_valid"};
    if ($isunknown(rt_valid)) names = {names, " rt_valid"};
    return names;
  endfunction

  int errors = 0;
  int samples = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%.2f ns: %s", $realtime, message);
    end
  endtask

  // One bead at x = y = z = 2048 for home index 0, and candidates 1 to CANDIDATES beside
  // it, 16 units apart in x, so each candidate makes one pair.
  function automatic logic [121:0] bead(int index);
    return {24'(index + 1), 2'd0, 48'h0, 16'h0800, 16'h0800, 16'(16'h0800 + 16 * index)};
  endfunction

  task automatic offer(logic valid, logic [1:0] kind, int index);
    ch_in_valid = valid;
    ch_in_kind = kind;
    ch_in_index = 11'(index);
    ch_in_bead = valid ? bead(index) : '0;
  endtask

  // The batch: PARAM for tile 0, the LOAD of home bead 0, the candidates and a FLUSH,
  // one record every RECORD_SPACING cycles, the first at the first edge out of reset.
  // Every candidate comes back once as a PARTIAL, in order, and the flush unloads entry 0.
  function automatic int records();
    return CANDIDATES + 3;
  endfunction

  task automatic offer_record(int number);
    if (number == 0) begin
      offer(1'b1, KIND_PARAM, 0);
    end else if (number == 1) begin
      offer(1'b1, KIND_LOAD, 0);
    end else if (number <= CANDIDATES + 1) begin
      offer(1'b1, KIND_CAND, number - 1);
    end else begin
      offer(1'b1, KIND_FLUSH, 0);
    end
  endtask

  // Edge 1 is the first rising edge that samples rst_n low. The tile registers its reset
  // at edge 1 and its logic is in reset for edges 2 to RESET_CYCLES + 1, so the output
  // registers are 0 after those edges. From edge RESET_CYCLES + 2 on, the outputs must
  // be known. With +traffic a record is offered at every edge up to the batch, and those
  // that meet the reset are dropped, so only the batch passes on the chain.
  bit traffic;
  int chain_records = 0;
  int returns = 0;

  initial begin
    string names;
    int first_edge;
    int expected_index;
    logic expected_kind;

    traffic = $test$plusargs("traffic");
    if (traffic) begin
      offer(1'b1, KIND_CAND, 1);
      rt_ready = 1'b0;
    end
    first_edge = RESET_CYCLES + 2;

    for (int edge_count = 1; edge_count <= RESET_CYCLES + 1 + CHECK_CYCLES; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_count == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      if (traffic) begin
        rt_ready = edge_count >= RESET_CYCLES;
        if (edge_count + 1 >= first_edge && (edge_count + 1 - first_edge) % RECORD_SPACING == 0
            && (edge_count + 1 - first_edge) / RECORD_SPACING < records()) begin
          offer_record((edge_count + 1 - first_edge) / RECORD_SPACING);
        end else if (edge_count + 1 >= first_edge) begin
          offer(1'b0, '0, 0);
        end
      end
      if (edge_count >= 2 && edge_count <= RESET_CYCLES + 1) begin
        samples++;
        if (ch_out_valid !== 1'b0 || rt_valid !== 1'b0) begin
          fail($sformatf("edge %0d, in reset: ch_out_valid %b, rt_valid %b, expected 0", edge_count, ch_out_valid,
                         rt_valid));
        end
      end else if (edge_count > RESET_CYCLES + 1) begin
        samples++;
        names = unknown_controls();
        if (names != "") begin
          fail($sformatf("edge %0d, after reset: unknown%s", edge_count, names));
        end
        chain_records += ch_out_valid === 1'b1;
        if (rt_valid === 1'b1) begin
          expected_kind = returns == CANDIDATES;
          expected_index = returns < CANDIDATES ? returns + 1 : 0;
          if (rt_kind !== expected_kind || rt_index !== 11'(expected_index)) begin
            fail($sformatf("edge %0d: return record of kind %b, index %0d, expected kind %b, index %0d", edge_count,
                           rt_kind, rt_index, expected_kind, expected_index));
          end else if (!expected_kind && rt_pairs !== 5'd1) begin
            fail($sformatf("edge %0d: PARTIAL of %0d with %0d pairs, expected 1", edge_count, rt_index, rt_pairs));
          end
          returns++;
        end
      end
    end

    if (traffic && (chain_records != records() || returns != CANDIDATES + 1)) begin
      fail($sformatf("%0d chain records and %0d return records after the reset, expected %0d and %0d", chain_records,
                     returns, records(), CANDIDATES + 1));
    end else if (!traffic && (chain_records != 0 || returns != 0)) begin
      fail($sformatf("%0d chain records and %0d return records with idle inputs", chain_records, returns));
    end

    $display("reset check: tile, rst_n low for %0d cycles, %s inputs, %0d samples, %0d errors; %0d chain and %0d return records after the reset",
             RESET_CYCLES, traffic ? "busy" : "idle", samples, errors, chain_records, returns);
    if (errors == 0 && samples > 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
      $fatal(1, "reset check failed");
    end
    $finish;
  end

endmodule
