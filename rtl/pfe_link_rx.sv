// Neighbor link receiver: edge registers, two credit classes and nl_up.
// Halo records (class 0) wait for the bead store intake, which takes them
// only in IDLE; forces (class 1) pass to ie_out in every phase. While either
// side is down both buffers are emptied and 8 credits per class are owed,
// which are returned one per cycle once both sides are up.
module pfe_link_rx (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         nl_rx_valid,
  input  logic [127:0] nl_rx_data,
  output logic [1:0]   nl_rx_credit,
  output logic         nl_up,
  input  logic         nl_peer_up,
  output logic         link_up,
  output logic         peer_up,
  output logic         peer_down,
  output logic         halo_valid,
  output logic [125:0] halo_data,
  input  logic         halo_pop,
  output logic         remote_valid,
  output logic [127:0] remote_word,
  input  logic         remote_take,
  input  logic         remote_moved,
  output logic         bad_flit
);

  import pfe_pkg::*;

  logic         rx_valid_q;
  logic [127:0] rx_data_q;
  logic         rx_clock;
  logic         peer_up_q;
  logic         peer_up_previous;
  logic         is_halo;
  logic         is_force;
  logic [3:0]   owed [2];
  logic [1:0]   freed [2];
  logic [1:0]   credit_due;
  logic [125:0] remote_data;

  // edge registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid_q <= 1'b0;
      peer_up_q <= 1'b0;
      peer_up_previous <= 1'b0;
      nl_up <= 1'b0;
    end else begin
      rx_valid_q <= nl_rx_valid;
      peer_up_q <= nl_peer_up;
      peer_up_previous <= peer_up_q;
      nl_up <= 1'b1;
    end
  end

  pfe_clock_gate u_rx_gate (
    .clk        (clk),
    .enable     (nl_rx_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (rx_clock)
  );

  always_ff @(posedge rx_clock) begin
    rx_data_q <= nl_rx_data;
  end

  assign link_up = nl_up && peer_up_q;
  assign peer_up = peer_up_q;
  assign peer_down = peer_up_previous && !peer_up_q;

  // flit classes
  assign is_halo = rx_valid_q && link_up && (rx_data_q[127:126] == FLIT_HALO);
  assign is_force = rx_valid_q && link_up && (rx_data_q[127:126] == FLIT_FORCE);
  assign bad_flit = rx_valid_q && link_up && !is_halo && !is_force;

  pfe_flit_buffer #(
    .WIDTH(126)
  ) u_halo_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .flush     (!link_up),
    .write     (is_halo),
    .write_data(rx_data_q[125:0]),
    .pop       (halo_pop),
    .head_valid(halo_valid),
    .head_data (halo_data)
  );

  pfe_flit_buffer #(
    .WIDTH(126)
  ) u_force_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .flush     (!link_up),
    .write     (is_force),
    .write_data(rx_data_q[125:0]),
    .pop       (remote_take),
    .head_valid(remote_valid),
    .head_data (remote_data)
  );

  assign remote_word = {FLIT_FORCE, remote_data};

  // A remote force that was out of the class 1 buffer while the link was down
  // owes no credit when it moves on ie_out: the link reset counted its entry among
  // the 8. The output register holds one word, and a move is reported one cycle
  // later, so besides the flag of the last word taken the flag of the word before
  // it is kept, for a move reported after the next word was taken.
  logic taken_stale;
  logic earlier_stale;
  logic taken_last_cycle;
  logic moved_stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_stale <= 1'b1;
      earlier_stale <= 1'b1;
      taken_last_cycle <= 1'b0;
    end else begin
      if (remote_take) begin
        taken_stale <= !link_up;
        earlier_stale <= taken_stale || !link_up;
      end else if (!link_up) begin
        taken_stale <= 1'b1;
        earlier_stale <= 1'b1;
      end
      taken_last_cycle <= remote_take;
    end
  end

  assign moved_stale = taken_last_cycle ? earlier_stale : taken_stale;

  // Credits: a force's entry counts as freed once the word has moved on ie_out,
  // and a dropped flit's credit goes back at once. Both can come in one cycle.
  assign freed[0] = {1'b0, halo_pop};
  assign freed[1] = {1'b0, remote_moved && !moved_stale} + {1'b0, bad_flit};

  for (genvar c = 0; c < 2; c++) begin : g_class
    assign credit_due[c] = link_up && (owed[c] != 4'd0);

    always_ff @(posedge clk) begin
      if (reset || !link_up) begin
        owed[c] <= 4'd8;
      end else begin
        owed[c] <= owed[c] + {2'd0, freed[c]} - {3'd0, credit_due[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nl_rx_credit <= '0;
    end else begin
      nl_rx_credit <= credit_due;
    end
  end

endmodule
