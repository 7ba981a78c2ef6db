// Register file of the register port, in the clk domain.
// One access arrives at a time from the handshake's clk side. Writes to the
// step parameters and START are refused while a step runs and set their
// error bits; the counters are cleared by START and hold after the step.
module pfe_registers (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       access_valid,
  input  logic                       access_write,
  input  logic [7:0]                 access_address,
  input  logic [31:0]                access_data,
  output logic [31:0]                access_read_data,
  input  logic [1:0]                 phase,
  input  logic                       done,
  input  logic [10:0]                home_count,
  input  logic [10:0]                halo_count,
  input  logic                       link_up_local,
  input  logic                       link_up_peer,
  input  logic [7:0]                 pairs_add,
  input  logic                       stall_cycle,
  input  logic                       cand_cycle,
  input  logic                       link_lost,
  input  logic                       halo_overflow,
  input  logic                       bad_flit,
  output logic                       start,
  output logic [pfe_pkg::BEAD_W-1:0] parameters
);

  import pfe_pkg::*;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_STEP = 8'h03;
  localparam logic [7:0] ADDR_HOME_COUNT = 8'h04;
  localparam logic [7:0] ADDR_HALO_COUNT = 8'h05;
  localparam logic [7:0] ADDR_GAMMA = 8'h06;
  localparam logic [7:0] ADDR_SIGMA = 8'h07;
  localparam logic [7:0] ADDR_A_IJ0 = 8'h08;
  localparam logic [7:0] ADDR_A_IJ9 = 8'h11;
  localparam logic [7:0] ADDR_CYCLES = 8'h12;
  localparam logic [7:0] ADDR_PAIRS = 8'h13;
  localparam logic [7:0] ADDR_STALL_CYCLES = 8'h14;
  localparam logic [7:0] ADDR_CAND_CYCLES = 8'h15;

  localparam int ERROR_START_BUSY = 0;
  localparam int ERROR_PARAM_BUSY = 1;
  localparam int ERROR_LINK_LOST = 2;
  localparam int ERROR_HALO_OVERFLOW = 3;
  localparam int ERROR_BAD_FLIT = 4;

  logic        busy;
  logic        write;
  logic        start_write;
  logic        parameter_write;
  logic [4:0]  error_bits;
  logic [4:0]  error_set;
  logic [4:0]  error_clear;
  logic [23:0] step;
  logic [7:0]  gamma;
  logic [7:0]  sigma;
  logic [7:0]  a_ij [10];
  logic [31:0] cycles;
  logic [31:0] pairs;
  logic [31:0] stall_cycles;
  logic [31:0] cand_cycles;

  assign busy = (phase != 2'd0);
  assign write = access_valid && access_write;

  // write decode
  assign start_write = write && (access_address == ADDR_CTRL) && access_data[0];
  assign parameter_write = write && ((access_address == ADDR_STEP) ||
                                     (access_address == ADDR_GAMMA) ||
                                     (access_address == ADDR_SIGMA) ||
                                     ((access_address >= ADDR_A_IJ0) && (access_address <= ADDR_A_IJ9)));
  assign start = start_write && !busy;

  // step parameters
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
      gamma <= '0;
      sigma <= '0;
      for (int i = 0; i < 10; i++) begin
        a_ij[i] <= '0;
      end
    end else if (parameter_write && !busy) begin
      if (access_address == ADDR_STEP) begin
        step <= access_data[23:0];
      end
      if (access_address == ADDR_GAMMA) begin
        gamma <= access_data[7:0];
      end
      if (access_address == ADDR_SIGMA) begin
        sigma <= access_data[7:0];
      end
      for (int i = 0; i < 10; i++) begin
        if (access_address == ADDR_A_IJ0 + 8'(i)) begin
          a_ij[i] <= access_data[7:0];
        end
      end
    end
  end

  // PARAM record bead field
  always_comb begin
    parameters = '0;
    for (int i = 0; i < 10; i++) begin
      parameters[PARAM_A_LSB + 8*i +: 8] = a_ij[i];
    end
    parameters[PARAM_GAMMA_LSB +: 8] = gamma;
    parameters[PARAM_SIGMA_LSB +: 8] = sigma;
    parameters[PARAM_STEP_LSB +: STEP_W] = step;
  end

  // error bits, a new error wins over a clearing write
  assign error_set[ERROR_START_BUSY] = start_write && busy;
  assign error_set[ERROR_PARAM_BUSY] = parameter_write && busy;
  assign error_set[ERROR_LINK_LOST] = link_lost;
  assign error_set[ERROR_HALO_OVERFLOW] = halo_overflow;
  assign error_set[ERROR_BAD_FLIT] = bad_flit;
  assign error_clear = (write && (access_address == ADDR_ERROR)) ? access_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // step counters
  always_ff @(posedge clk) begin
    if (reset || start) begin
      cycles <= '0;
      pairs <= '0;
      stall_cycles <= '0;
      cand_cycles <= '0;
    end else begin
      if (busy) begin
        cycles <= cycles + 32'd1;
      end
      pairs <= pairs + 32'(pairs_add);
      if (stall_cycle) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
      if (cand_cycle) begin
        cand_cycles <= cand_cycles + 32'd1;
      end
    end
  end

  // read mux
  always_comb begin
    access_read_data = '0;
    case (access_address)
      ADDR_STATUS: access_read_data[5:0] = {link_up_peer, link_up_local, phase, done, busy};
      ADDR_ERROR: access_read_data[4:0] = error_bits;
      ADDR_STEP: access_read_data[23:0] = step;
      ADDR_HOME_COUNT: access_read_data[10:0] = home_count;
      ADDR_HALO_COUNT: access_read_data[10:0] = halo_count;
      ADDR_GAMMA: access_read_data[7:0] = gamma;
      ADDR_SIGMA: access_read_data[7:0] = sigma;
      ADDR_CYCLES: access_read_data = cycles;
      ADDR_PAIRS: access_read_data = pairs;
      ADDR_STALL_CYCLES: access_read_data = stall_cycles;
      ADDR_CAND_CYCLES: access_read_data = cand_cycles;
      default: begin
        for (int i = 0; i < 10; i++) begin
          if (access_address == ADDR_A_IJ0 + 8'(i)) begin
            access_read_data[7:0] = a_ij[i];
          end
        end
      end
    endcase
  end

endmodule
