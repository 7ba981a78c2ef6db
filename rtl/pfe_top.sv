// Elvan-PFE pair-force engine of one node: eight tiles and the top's units.
// The feeder streams records from the bead store down the chain of tiles,
// the merge adds their returns into the force store, and the output
// sequencer sends the forces to the integration engine and the neighbor
// link. The register port, on its own clock, starts the step.
module pfe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         ie_in_valid,
  output logic         ie_in_ready,
  input  logic [127:0] ie_in_data,
  output logic         ie_out_valid,
  input  logic         ie_out_ready,
  output logic [127:0] ie_out_data,
  input  logic         nl_rx_valid,
  input  logic [127:0] nl_rx_data,
  output logic [1:0]   nl_rx_credit,
  output logic         nl_tx_valid,
  output logic [127:0] nl_tx_data,
  input  logic [1:0]   nl_tx_credit,
  output logic         nl_up,
  input  logic         nl_peer_up,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import pfe_pkg::*;

  // resets
  logic       reset;
  logic [7:0] tile_reset_n;
  logic       cfg_reset;
  logic       bridge_reset;

  // register port
  logic        request_flag;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_flag;
  logic [31:0] held_read_data;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] access_read_data;

  // step control
  logic [1:0]        phase;
  logic              done;
  logic              start;
  logic              intake_open;
  logic [10:0]       home_count;
  logic [10:0]       halo_count;
  logic              clear_active;
  logic [7:0]        clear_address;
  logic              batches_begin;
  logic              batches_done;
  logic              output_begin;
  logic              output_done;
  logic [BEAD_W-1:0] parameters;

  // intake
  logic              home_valid;
  logic [BEAD_W-1:0] home_record;
  logic              home_store;
  logic              halo_valid;
  logic [125:0]      halo_record;
  logic              halo_pop;
  logic              halo_store;
  logic              halo_overflow;

  // bead store reads
  logic         feeder_read;
  logic [10:0]  feeder_index;
  logic         output_read;
  logic [10:0]  output_index;
  logic [127:0] bead_data;

  // chain: entry 0 is the feeder, entry t+1 is tile t's output
  logic [NUM_TILES:0]             chain_valid;
  logic [NUM_TILES:0][1:0]        chain_kind;
  logic [NUM_TILES:0][INDEX_W-1:0] chain_index;
  logic [NUM_TILES:0][BEAD_W-1:0] chain_bead;

  // returns and merge
  logic [NUM_TILES-1:0]               rt_valid;
  logic [NUM_TILES-1:0]               rt_ready;
  logic [NUM_TILES-1:0]               rt_kind;
  logic [NUM_TILES-1:0][INDEX_W-1:0]  rt_index;
  logic [NUM_TILES-1:0][FORCE3_W-1:0] rt_force;
  logic [NUM_TILES-1:0][PAIRS_W-1:0]  rt_pairs;
  logic [NUM_TILES-1:0]               credit_return;
  logic                               add_valid;
  logic [INDEX_W-1:0]                 add_index;
  logic [FORCE3_W-1:0]                add_value;
  logic [7:0]                         pairs_add;
  logic                               partial_merged;
  logic                               unload_written;
  logic                               merge_idle;
  logic [FORCE3_W-1:0]                force_data;

  // counters
  logic stall_cycle;
  logic cand_cycle;

  // output and links
  logic         home_force_valid;
  logic [127:0] home_force_word;
  logic         home_force_take;
  logic         home_force_moved;
  logic         remote_valid;
  logic [127:0] remote_word;
  logic         remote_take;
  logic         remote_moved;
  logic         flit_valid;
  logic [127:0] flit_word;
  logic         flit_take;
  logic         link_up;
  logic         peer_up;
  logic         peer_down;
  logic         link_lost;
  logic         bad_flit;

  // scan chains through the tiles
  logic [NUM_TILES:0][NUM_CHAINS-1:0] scan_link;

  pfe_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .reset       (reset),
    .tile_reset_n(tile_reset_n),
    .cfg_reset   (cfg_reset),
    .bridge_reset(bridge_reset)
  );

  // register port
  pfe_cfg_port u_cfg_port (
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request_flag    (request_flag),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge_flag(acknowledge_flag),
    .held_read_data  (held_read_data)
  );

  pfe_cfg_bridge u_cfg_bridge (
    .clk             (clk),
    .bridge_reset    (bridge_reset),
    .reset           (reset),
    .request_flag    (request_flag),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge_flag(acknowledge_flag),
    .held_read_data  (held_read_data),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_read_data(access_read_data)
  );

  pfe_registers u_registers (
    .clk             (clk),
    .reset           (reset),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_read_data(access_read_data),
    .phase           (phase),
    .done            (done),
    .home_count      (home_count),
    .halo_count      (halo_count),
    .link_up_local   (nl_up),
    .link_up_peer    (peer_up),
    .pairs_add       (pairs_add),
    .stall_cycle     (stall_cycle),
    .cand_cycle      (cand_cycle),
    .link_lost       (link_lost),
    .halo_overflow   (halo_overflow),
    .bad_flit        (bad_flit),
    .start           (start),
    .parameters      (parameters)
  );

  // step control
  pfe_controller u_controller (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .home_store   (home_store),
    .halo_store   (halo_store),
    .batches_done (batches_done),
    .output_done  (output_done),
    .phase        (phase),
    .done         (done),
    .intake_open  (intake_open),
    .home_count   (home_count),
    .halo_count   (halo_count),
    .clear_active (clear_active),
    .clear_address(clear_address),
    .batches_begin(batches_begin),
    .output_begin (output_begin)
  );

  // integration engine port
  pfe_ie_port u_ie_port (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .ie_in_valid     (ie_in_valid),
    .ie_in_ready     (ie_in_ready),
    .ie_in_data      (ie_in_data),
    .ie_out_valid    (ie_out_valid),
    .ie_out_ready    (ie_out_ready),
    .ie_out_data     (ie_out_data),
    .intake_open     (intake_open),
    .home_count      (home_count),
    .home_valid      (home_valid),
    .home_record     (home_record),
    .home_force_valid(home_force_valid),
    .home_force_word (home_force_word),
    .home_force_take (home_force_take),
    .home_force_moved(home_force_moved),
    .remote_valid    (remote_valid),
    .remote_word     (remote_word),
    .remote_take     (remote_take),
    .remote_moved    (remote_moved)
  );

  // neighbor link
  pfe_link_rx u_link_rx (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .nl_rx_valid (nl_rx_valid),
    .nl_rx_data  (nl_rx_data),
    .nl_rx_credit(nl_rx_credit),
    .nl_up       (nl_up),
    .nl_peer_up  (nl_peer_up),
    .link_up     (link_up),
    .peer_up     (peer_up),
    .peer_down   (peer_down),
    .halo_valid  (halo_valid),
    .halo_data   (halo_record),
    .halo_pop    (halo_pop),
    .remote_valid(remote_valid),
    .remote_word (remote_word),
    .remote_take (remote_take),
    .remote_moved(remote_moved),
    .bad_flit    (bad_flit)
  );

  pfe_link_tx u_link_tx (
    .clk         (clk),
    .reset       (reset),
    .nl_tx_valid (nl_tx_valid),
    .nl_tx_data  (nl_tx_data),
    .nl_tx_credit(nl_tx_credit),
    .link_up     (link_up),
    .peer_down   (peer_down),
    .flit_valid  (flit_valid),
    .flit_word   (flit_word),
    .flit_take   (flit_take),
    .link_lost   (link_lost)
  );

  // bead store
  pfe_bead_store u_bead_store (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .intake_open  (intake_open),
    .home_count   (home_count),
    .halo_count   (halo_count),
    .home_valid   (home_valid),
    .home_record  (home_record),
    .halo_valid   (halo_valid),
    .halo_record  (halo_record),
    .halo_pop     (halo_pop),
    .home_store   (home_store),
    .halo_store   (halo_store),
    .halo_overflow(halo_overflow),
    .feeder_read  (feeder_read),
    .feeder_index (feeder_index),
    .output_read  (output_read),
    .output_index (output_index),
    .read_data    (bead_data)
  );

  // feeder, chain head
  pfe_feeder u_feeder (
    .clk           (clk),
    .reset         (reset),
    .batches_begin (batches_begin),
    .home_count    (home_count),
    .halo_count    (halo_count),
    .parameters    (parameters),
    .credit_return (credit_return),
    .partial_merged(partial_merged),
    .unload_written(unload_written),
    .merge_idle    (merge_idle),
    .return_valid  (chain_valid[NUM_TILES]),
    .return_kind   (chain_kind[NUM_TILES]),
    .read          (feeder_read),
    .read_index    (feeder_index),
    .read_data     (bead_data),
    .ch_valid      (chain_valid[0]),
    .ch_kind       (chain_kind[0]),
    .ch_index      (chain_index[0]),
    .ch_bead       (chain_bead[0]),
    .batches_done  (batches_done),
    .stall_cycle   (stall_cycle),
    .cand_cycle    (cand_cycle)
  );

  // tiles, chained 0 to 7
  assign scan_link[0] = scan_in[NUM_CHAINS-1:0];

  pfe_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_reset_n[0]),
    .ch_in_valid(chain_valid[0]),
    .ch_in_kind (chain_kind[0]),
    .ch_in_index(chain_index[0]),
    .ch_in_bead (chain_bead[0]),
    .ch_out_valid(chain_valid[1]),
    .ch_out_kind (chain_kind[1]),
    .ch_out_index(chain_index[1]),
    .ch_out_bead (chain_bead[1]),
    .rt_valid   (rt_valid[0]),
    .rt_ready   (rt_ready[0]),
    .rt_kind    (rt_kind[0]),
    .rt_index   (rt_index[0]),
    .rt_force   (rt_force[0]),
    .rt_pairs   (rt_pairs[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_link[0]),
    .scan_out   (scan_link[1])
  );

  pfe_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_reset_n[1]),
    .ch_in_valid(chain_valid[1]),
    .ch_in_kind (chain_kind[1]),
    .ch_in_index(chain_index[1]),
    .ch_in_bead (chain_bead[1]),
    .ch_out_valid(chain_valid[2]),
    .ch_out_kind (chain_kind[2]),
    .ch_out_index(chain_index[2]),
    .ch_out_bead (chain_bead[2]),
    .rt_valid   (rt_valid[1]),
    .rt_ready   (rt_ready[1]),
    .rt_kind    (rt_kind[1]),
    .rt_index   (rt_index[1]),
    .rt_force   (rt_force[1]),
    .rt_pairs   (rt_pairs[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_link[1]),
    .scan_out   (scan_link[2])
  );

  pfe_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_reset_n[2]),
    .ch_in_valid(chain_valid[2]),
    .ch_in_kind (chain_kind[2]),
    .ch_in_index(chain_index[2]),
    .ch_in_bead (chain_bead[2]),
    .ch_out_valid(chain_valid[3]),
    .ch_out_kind (chain_kind[3]),
    .ch_out_index(chain_index[3]),
    .ch_out_bead (chain_bead[3]),
    .rt_valid   (rt_valid[2]),
    .rt_ready   (rt_ready[2]),
    .rt_kind    (rt_kind[2]),
    .rt_index   (rt_index[2]),
    .rt_force   (rt_force[2]),
    .rt_pairs   (rt_pairs[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_link[2]),
    .scan_out   (scan_link[3])
  );

  pfe_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_reset_n[3]),
    .ch_in_valid(chain_valid[3]),
    .ch_in_kind (chain_kind[3]),
    .ch_in_index(chain_index[3]),
    .ch_in_bead (chain_bead[3]),
    .ch_out_valid(chain_valid[4]),
    .ch_out_kind (chain_kind[4]),
    .ch_out_index(chain_index[4]),
    .ch_out_bead (chain_bead[4]),
    .rt_valid   (rt_valid[3]),
    .rt_ready   (rt_ready[3]),
    .rt_kind    (rt_kind[3]),
    .rt_index   (rt_index[3]),
    .rt_force   (rt_force[3]),
    .rt_pairs   (rt_pairs[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_link[3]),
    .scan_out   (scan_link[4])
  );

  pfe_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_reset_n[4]),
    .ch_in_valid(chain_valid[4]),
    .ch_in_kind (chain_kind[4]),
    .ch_in_index(chain_index[4]),
    .ch_in_bead (chain_bead[4]),
    .ch_out_valid(chain_valid[5]),
    .ch_out_kind (chain_kind[5]),
    .ch_out_index(chain_index[5]),
    .ch_out_bead (chain_bead[5]),
    .rt_valid   (rt_valid[4]),
    .rt_ready   (rt_ready[4]),
    .rt_kind    (rt_kind[4]),
    .rt_index   (rt_index[4]),
    .rt_force   (rt_force[4]),
    .rt_pairs   (rt_pairs[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_link[4]),
    .scan_out   (scan_link[5])
  );

  pfe_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_reset_n[5]),
    .ch_in_valid(chain_valid[5]),
    .ch_in_kind (chain_kind[5]),
    .ch_in_index(chain_index[5]),
    .ch_in_bead (chain_bead[5]),
    .ch_out_valid(chain_valid[6]),
    .ch_out_kind (chain_kind[6]),
    .ch_out_index(chain_index[6]),
    .ch_out_bead (chain_bead[6]),
    .rt_valid   (rt_valid[5]),
    .rt_ready   (rt_ready[5]),
    .rt_kind    (rt_kind[5]),
    .rt_index   (rt_index[5]),
    .rt_force   (rt_force[5]),
    .rt_pairs   (rt_pairs[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_link[5]),
    .scan_out   (scan_link[6])
  );

  pfe_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_reset_n[6]),
    .ch_in_valid(chain_valid[6]),
    .ch_in_kind (chain_kind[6]),
    .ch_in_index(chain_index[6]),
    .ch_in_bead (chain_bead[6]),
    .ch_out_valid(chain_valid[7]),
    .ch_out_kind (chain_kind[7]),
    .ch_out_index(chain_index[7]),
    .ch_out_bead (chain_bead[7]),
    .rt_valid   (rt_valid[6]),
    .rt_ready   (rt_ready[6]),
    .rt_kind    (rt_kind[6]),
    .rt_index   (rt_index[6]),
    .rt_force   (rt_force[6]),
    .rt_pairs   (rt_pairs[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_link[6]),
    .scan_out   (scan_link[7])
  );

  pfe_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_reset_n[7]),
    .ch_in_valid(chain_valid[7]),
    .ch_in_kind (chain_kind[7]),
    .ch_in_index(chain_index[7]),
    .ch_in_bead (chain_bead[7]),
    .ch_out_valid(chain_valid[8]),
    .ch_out_kind (chain_kind[8]),
    .ch_out_index(chain_index[8]),
    .ch_out_bead (chain_bead[8]),
    .rt_valid   (rt_valid[7]),
    .rt_ready   (rt_ready[7]),
    .rt_kind    (rt_kind[7]),
    .rt_index   (rt_index[7]),
    .rt_force   (rt_force[7]),
    .rt_pairs   (rt_pairs[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_link[7]),
    .scan_out   (scan_link[8])
  );

  assign scan_out = {1'b0, scan_link[NUM_TILES]};

  // merge and force store
  pfe_merge u_merge (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .rt_valid      (rt_valid),
    .rt_ready      (rt_ready),
    .rt_kind       (rt_kind),
    .rt_index      (rt_index),
    .rt_force      (rt_force),
    .rt_pairs      (rt_pairs),
    .credit_return (credit_return),
    .add_valid     (add_valid),
    .add_index     (add_index),
    .add_value     (add_value),
    .pairs_add     (pairs_add),
    .partial_merged(partial_merged),
    .unload_written(unload_written),
    .idle          (merge_idle)
  );

  pfe_force_store u_force_store (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .clear_active (clear_active),
    .clear_address(clear_address),
    .add_valid    (add_valid),
    .add_index    (add_index),
    .add_value    (add_value),
    .output_read  (output_read),
    .output_index (output_index),
    .read_data    (force_data)
  );

  // OUTPUT sequencer
  pfe_output u_output (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .output_begin    (output_begin),
    .home_count      (home_count),
    .halo_count      (halo_count),
    .read            (output_read),
    .read_index      (output_index),
    .bead_data       (bead_data),
    .force_data      (force_data),
    .home_force_valid(home_force_valid),
    .home_force_word (home_force_word),
    .home_force_take (home_force_take),
    .home_force_moved(home_force_moved),
    .flit_valid      (flit_valid),
    .flit_word       (flit_word),
    .flit_take       (flit_take),
    .flit_sent       (nl_tx_valid),
    .output_done     (output_done)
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

  // design review R2: tile t forwards PARAM with its number plus one
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_param_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
      (chain_valid[t+1] && (chain_kind[t+1] == KIND_PARAM)) |-> (chain_index[t+1] == INDEX_W'(t + 1)));
  end

endmodule
