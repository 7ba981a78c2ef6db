// Neighbor link transmitter: class 1 credits and the force flit register.
// The node sends only force flits. The credit count is held at zero while
// either side is down. Of the credits that come back after link-up, the
// first 8 are the receiver's initial ones, so the flits still outstanding
// are 8 minus the credits held minus the initial credits not yet received.
module pfe_link_tx (
  input  logic         clk,
  input  logic         reset,
  output logic         nl_tx_valid,
  output logic [127:0] nl_tx_data,
  input  logic [1:0]   nl_tx_credit,
  input  logic         link_up,
  input  logic         peer_down,
  input  logic         flit_valid,
  input  logic [127:0] flit_word,
  output logic         flit_take,
  output logic         link_lost
);

  logic       credit_q;
  logic [3:0] credits;
  logic [3:0] initial_left;
  logic       initial_credit;

  // edge register; class 0 credits are never used, since no halo records
  // are sent
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= nl_tx_credit[1];
    end
  end

  assign flit_take = link_up && flit_valid && (credits != 4'd0);
  assign initial_credit = credit_q && (initial_left != 4'd0);

  // credit counts
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      credits <= '0;
      initial_left <= 4'd8;
    end else begin
      credits <= credits + {3'd0, credit_q} - {3'd0, flit_take};
      if (initial_credit) begin
        initial_left <= initial_left - 4'd1;
      end
    end
  end

  // the peer went down with flits outstanding
  assign link_lost = peer_down && ((credits + initial_left) != 4'd8);

  // flit register
  always_ff @(posedge clk) begin
    if (reset) begin
      nl_tx_valid <= 1'b0;
    end else begin
      nl_tx_valid <= flit_take;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_take) begin
      nl_tx_data <= flit_word;
    end
  end

endmodule
