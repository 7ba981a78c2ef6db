// Bead store: 2,048 records in eight banks, bank = index[2:0].
// In IDLE the intake writes home records at HOME_COUNT and halo records at
// 1024 + HALO_COUNT, one per cycle through a write register, home records
// first. In a step the feeder and then the output sequencer read it; read
// data is used only in the cycle after its read.
module pfe_bead_store (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       intake_open,
  input  logic [10:0]                home_count,
  input  logic [10:0]                halo_count,
  input  logic                       home_valid,
  input  logic [pfe_pkg::BEAD_W-1:0] home_record,
  input  logic                       halo_valid,
  input  logic [125:0]               halo_record,
  output logic                       halo_pop,
  output logic                       home_store,
  output logic                       halo_store,
  output logic                       halo_overflow,
  input  logic                       feeder_read,
  input  logic [10:0]                feeder_index,
  input  logic                       output_read,
  input  logic [10:0]                output_index,
  output logic [127:0]               read_data
);

  import pfe_pkg::*;

  logic         halo_full;
  logic         write_valid;
  logic [10:0]  write_index;
  logic [127:0] write_word;
  logic         write_clock;
  logic         read;
  logic [10:0]  read_index;
  logic [2:0]   read_bank_q;
  logic [127:0] bank_read_data [8];

  // intake
  assign halo_full = (halo_count == 11'd1024);
  assign halo_pop = intake_open && halo_valid && !home_valid;
  assign home_store = home_valid;
  assign halo_store = halo_pop && !halo_full;
  assign halo_overflow = halo_pop && halo_full;

  // write register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= home_store || halo_store;
    end
  end

  pfe_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (home_store || halo_store || reset),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (home_store) begin
      write_index <= home_count;
      write_word <= {6'd0, home_record};
    end else begin
      write_index <= 11'd1024 + halo_count;
      write_word <= {2'd0, halo_record};
    end
  end

  // read request, feeder in BATCH and output sequencer in OUTPUT
  assign read = feeder_read || output_read;
  assign read_index = feeder_read ? feeder_index : output_index;

  always_ff @(posedge clk) begin
    if (read) begin
      read_bank_q <= read_index[2:0];
    end
  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_valid && (write_index[2:0] == 3'(b));
    assign bank_read = read && (read_index[2:0] == 3'(b));

    pfe_sram_256x128 u_bank (
      .clk       (clk),
      .enable    (bank_write || bank_read),
      .write     (bank_write),
      .address   (bank_write ? write_index[10:3] : read_index[10:3]),
      .write_data(write_word),
      .read_data (bank_read_data[b])
    );
  end

  assign read_data = bank_read_data[read_bank_q];

  // Checks start after four cycles in reset, so a random start state is never judged.
  logic [3:0] reset_history = 4'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset};
    if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  // the intake and the step's reads never share a cycle
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) !(write_valid && read));

endmodule
