// Eight-entry receive buffer of one credit class.
// Each entry has its own clock gate, opened only in the cycle it is written.
module pfe_flit_buffer #(
  parameter int WIDTH = 126
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 8;

  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       level;
  logic [3:0]       level_written;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  assign head_valid = (level != 4'd0);
  assign level_written = level + {3'd0, write};
  assign head_data = entry[read_pointer];

  // pointers
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      // pop arrives late, from the ie_out_ready pin, so it only selects
      if (pop) begin
        level <= level_written - 4'd1;
      end else begin
        level <= level_written;
      end
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    pfe_clock_gate u_gate (
      .clk        (clk),
      .enable     ((write && (write_pointer == 3'(e))) || reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  // Checks start after four cycles in reset, so a random start state is never judged.
  logic [3:0] reset_history = 4'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset};
    if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  // the sender never holds more credits than entries
  assert property (@(posedge clk) disable iff ((reset || flush) !== 1'b0 || !checks_on) write |-> (level < 4'd8) || pop);

endmodule
