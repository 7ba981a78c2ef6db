// Return FIFO of one tile, eight entries.
// While rt_ready is high the entry at the write pointer takes the rt_* pins
// in every cycle, and the pointer moves on only when rt_valid was high, so
// the far tile's return data goes flop to flop into the entry with no logic
// in between. rt_ready is a flop that already counts the current transfer.
module pfe_return_fifo (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         rt_valid,
  output logic                         rt_ready,
  input  logic                         rt_kind,
  input  logic [pfe_pkg::INDEX_W-1:0]  rt_index,
  input  logic [pfe_pkg::FORCE3_W-1:0] rt_force,
  input  logic [pfe_pkg::PAIRS_W-1:0]  rt_pairs,
  input  logic                         pop,
  output logic                         head_valid,
  output logic                         head_kind,
  output logic [pfe_pkg::INDEX_W-1:0]  head_index,
  output logic [pfe_pkg::FORCE3_W-1:0] head_force,
  output logic [pfe_pkg::PAIRS_W-1:0]  head_pairs,
  output logic                         credit_return
);

  import pfe_pkg::*;

  localparam int DEPTH = 8;
  localparam int WIDTH = 1 + INDEX_W + FORCE3_W + PAIRS_W;

  logic             transfer;
  logic [2:0]       write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [3:0]       level;
  logic [3:0]       level_next;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]             head;

  assign transfer = rt_valid && rt_ready;
  assign level_next = level + {3'd0, transfer} - {3'd0, pop};

  // pointers, level and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      level <= '0;
      rt_ready <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (transfer) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      level <= level_next;
      rt_ready <= (level_next < 4'(DEPTH));
      credit_return <= transfer && (rt_kind == RT_PARTIAL);
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    pfe_clock_gate u_gate (
      .clk        (clk),
      .enable     ((rt_ready && (write_pointer == 3'(e))) || reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {rt_kind, rt_index, rt_force, rt_pairs};
    end

    assign entry[e] = value;
  end

  // head, selected by a one-hot read pointer: the merge's reduction starts
  // from it, so it is kept to one AND-OR level
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_select[e]) begin
        head = head | entry[e];
      end
    end
  end

  assign head_valid = (level != 4'd0);
  assign {head_kind, head_index, head_force, head_pairs} = head;

endmodule
