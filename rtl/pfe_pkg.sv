// Elvan-PFE shared sizes and record codes
package pfe_pkg;

  // sizing
  localparam int NUM_TILES = 8;
  localparam int NUM_PIPES = 2;
  localparam int NUM_SLOTS = 16;
  localparam int NUM_ENTRIES = 16;
  localparam int NUM_MATCH = 4;
  localparam int NUM_CHAINS = 8;

  // record widths
  localparam int BEAD_W = 122;
  localparam int INDEX_W = 11;
  localparam int FORCE_W = 21;
  localparam int FORCE3_W = 63;
  localparam int PAIRS_W = 5;
  localparam int FLIT_W = 128;

  // bead record fields
  localparam int POS_LSB = 0;
  localparam int VEL_LSB = 48;
  localparam int TYPE_LSB = 96;
  localparam int ID_LSB = 98;
  localparam int ID_W = 24;

  // PARAM record fields (in the bead field)
  localparam int PARAM_A_LSB = 0;
  localparam int PARAM_GAMMA_LSB = 80;
  localparam int PARAM_SIGMA_LSB = 88;
  localparam int PARAM_STEP_LSB = 96;
  localparam int STEP_W = 24;

  // chain record kinds
  localparam logic [1:0] KIND_PARAM = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_CAND = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  // return record kinds
  localparam logic RT_PARTIAL = 1'b0;
  localparam logic RT_UNLOAD = 1'b1;

  // flit kinds, bits 127:126
  localparam logic [1:0] FLIT_HALO = 2'b01;
  localparam logic [1:0] FLIT_FORCE = 2'b10;
  localparam logic [1:0] FLIT_HOME_FORCE = 2'b11;

endpackage
