// Reset synchronizers and the clk-domain reset distribution.
// Both resets are asserted and released synchronously. The clk-domain reset
// passes two more register stages, and each tile and the top's own logic get
// their own flop in the last stage, so the far tiles see a full cycle.
module pfe_reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_clk,
  input  logic       cfg_rst_n,
  output logic       reset,
  output logic [7:0] tile_reset_n,
  output logic       cfg_reset,
  output logic       bridge_reset
);

  logic rst_sync_n;
  logic cfg_rst_sync_n;
  logic bridge_rst_sync_n;
  logic distribution_n;
  logic core_reset_n_q;
  logic [7:0] tile_reset_n_q;

  // clk domain
  pfe_sync u_rst_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_sync_n)
  );

  // distribution to the tiles and the top
  always_ff @(posedge clk) begin
    distribution_n <= rst_sync_n;
    core_reset_n_q <= distribution_n;
    tile_reset_n_q <= {8{distribution_n}};
  end

  assign reset = ~core_reset_n_q;
  assign tile_reset_n = tile_reset_n_q;

  // cfg_clk domain
  pfe_sync u_cfg_rst_sync (
    .clk(cfg_clk),
    .d  (cfg_rst_n),
    .q  (cfg_rst_sync_n)
  );

  assign cfg_reset = ~cfg_rst_sync_n;

  // cfg_clk-domain reset seen in clk, for the register handshake's clk side
  pfe_sync u_bridge_rst_sync (
    .clk(clk),
    .d  (cfg_rst_sync_n),
    .q  (bridge_rst_sync_n)
  );

  assign bridge_reset = ~bridge_rst_sync_n;

endmodule
