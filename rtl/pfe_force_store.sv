// Force store: 2,048 forces in eight banks, bank = index[2:0].
// CLEAR writes zero to every bank at once. In BATCH each merge request reads
// its bank, the read data is captured in the next cycle, and in the cycle
// after that the sum is written back to the same address. The merge holds a
// request to a bank while an earlier one to that bank is one or two stages
// ahead, so no bank takes a read in its write cycle. OUTPUT reads it.
module pfe_force_store (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         clear_active,
  input  logic [7:0]                   clear_address,
  input  logic                         add_valid,
  input  logic [10:0]                  add_index,
  input  logic [pfe_pkg::FORCE3_W-1:0] add_value,
  input  logic                         output_read,
  input  logic [10:0]                  output_index,
  output logic [pfe_pkg::FORCE3_W-1:0] read_data
);

  // Checks start after four cycles in reset, so a random start state is never judged.
  logic [3:0] reset_history = 4'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset};
    if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  import pfe_pkg::*;

  logic                capture_valid;
  logic [10:0]         capture_index;
  logic [FORCE3_W-1:0] capture_value;
  logic                capture_clock;
  logic                write_valid;
  logic [10:0]         write_index;
  logic [FORCE3_W-1:0] write_value;
  logic [FORCE3_W-1:0] write_old;
  logic                write_clock;
  logic [FORCE3_W-1:0] sum;
  logic [2:0]          read_bank_q;
  logic [63:0]         bank_read_data [8];

  // stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      capture_valid <= add_valid;
      write_valid <= capture_valid;
    end
  end

  // read data select, for the merge's capture and for OUTPUT
  always_ff @(posedge clk) begin
    if (add_valid) begin
      read_bank_q <= add_index[2:0];
    end else if (output_read) begin
      read_bank_q <= output_index[2:0];
    end
  end

  assign read_data = bank_read_data[read_bank_q][FORCE3_W-1:0];

  // capture stage: the bank's read data arrives
  pfe_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (add_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_index <= add_index;
    capture_value <= add_value;
  end

  // write stage
  pfe_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (capture_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_index <= capture_index;
    write_value <= capture_value;
    write_old <= read_data;
  end

  // three wrapping 21-bit adds
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    assign sum[FORCE_W*axis +: FORCE_W] = write_old[FORCE_W*axis +: FORCE_W] + write_value[FORCE_W*axis +: FORCE_W];
  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       bank_add_read;
    logic       bank_add_write;
    logic       bank_output_read;
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign bank_add_read = add_valid && (add_index[2:0] == 3'(b));
    assign bank_add_write = write_valid && (write_index[2:0] == 3'(b));
    assign bank_output_read = output_read && (output_index[2:0] == 3'(b));

    always_comb begin
      enable = 1'b0;
      write = 1'b0;
      address = output_index[10:3];
      if (clear_active) begin
        enable = 1'b1;
        write = 1'b1;
        address = clear_address;
      end else if (bank_add_write) begin
        enable = 1'b1;
        write = 1'b1;
        address = write_index[10:3];
      end else if (bank_add_read) begin
        enable = 1'b1;
        address = add_index[10:3];
      end else if (bank_output_read) begin
        enable = 1'b1;
      end
    end

    pfe_sram_256x64 u_bank (
      .clk       (clk),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(clear_active ? 64'd0 : {1'b0, sum}),
      .read_data (bank_read_data[b])
    );

    // design review R4: no bank takes a read in its write cycle
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) !(bank_add_read && bank_add_write));
  end

  // design review R4: no read of an index whose sum is not yet written
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) !(add_valid && capture_valid && (add_index == capture_index)));

endmodule
