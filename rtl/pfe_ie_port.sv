// Integration engine port: home records in, force words out.
// ie_in_ready is a flop that already counts the record accepted in the
// current cycle, so the 1,024th record closes the port without a gap. On the
// way out, home forces from the output sequencer and remote forces from the
// class 1 buffer alternate when both wait.
module pfe_ie_port (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       ie_in_valid,
  output logic                       ie_in_ready,
  input  logic [127:0]               ie_in_data,
  output logic                       ie_out_valid,
  input  logic                       ie_out_ready,
  output logic [127:0]               ie_out_data,
  input  logic                       intake_open,
  input  logic [10:0]                home_count,
  output logic                       home_valid,
  output logic [pfe_pkg::BEAD_W-1:0] home_record,
  input  logic                       home_force_valid,
  input  logic [127:0]               home_force_word,
  output logic                       home_force_take,
  output logic                       home_force_moved,
  input  logic                       remote_valid,
  input  logic [127:0]               remote_word,
  output logic                       remote_take,
  output logic                       remote_moved
);

  import pfe_pkg::*;

  logic              accept;
  logic              room_for_one;
  logic              room_for_two;
  logic              in_clock;
  logic [BEAD_W-1:0] in_data_q;
  logic              out_load;
  logic              out_is_remote;
  logic              last_was_remote;
  logic              pick_remote;

  // home records in
  assign accept = ie_in_valid && ie_in_ready;
  assign room_for_one = ({1'b0, home_count} + {11'd0, home_valid}) < 12'd1024;
  assign room_for_two = ({1'b0, home_count} + {11'd0, home_valid}) < 12'd1023;

  always_ff @(posedge clk) begin
    if (reset) begin
      ie_in_ready <= 1'b0;
      home_valid <= 1'b0;
    end else begin
      ie_in_ready <= intake_open && (accept ? room_for_two : room_for_one);
      home_valid <= accept;
    end
  end

  // input data register, clocked only while the port is open
  pfe_clock_gate u_in_gate (
    .clk        (clk),
    .enable     (ie_in_ready || reset),
    .test_enable(scan_en),
    .gated_clk  (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data_q <= ie_in_data[BEAD_W-1:0];
  end

  assign home_record = in_data_q;

  // output arbitration
  assign out_load = !ie_out_valid || ie_out_ready;
  assign pick_remote = remote_valid && (!home_force_valid || !last_was_remote);
  assign remote_take = out_load && pick_remote;
  assign home_force_take = out_load && home_force_valid && !pick_remote;

  // ie_out_ready goes straight to the load enable: a registered copy would
  // arrive one cycle after the word has moved.
  always_ff @(posedge clk) begin
    if (reset) begin
      ie_out_valid <= 1'b0;
      out_is_remote <= 1'b0;
      last_was_remote <= 1'b0;
    end else if (out_load) begin
      ie_out_valid <= remote_take || home_force_take;
      out_is_remote <= remote_take;
      if (remote_take || home_force_take) begin
        last_was_remote <= remote_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (remote_take) begin
      ie_out_data <= remote_word;
    end else if (home_force_take) begin
      ie_out_data <= home_force_word;
    end
  end

  // words that moved on ie_out
  always_ff @(posedge clk) begin
    if (reset) begin
      home_force_moved <= 1'b0;
      remote_moved <= 1'b0;
    end else begin
      home_force_moved <= ie_out_valid && ie_out_ready && !out_is_remote;
      remote_moved <= ie_out_valid && ie_out_ready && out_is_remote;
    end
  end

endmodule
