// Step controller: IDLE, CLEAR, BATCH and OUTPUT, and the record counts.
// START in IDLE closes the intake in the same cycle, so every record accepted
// up to then belongs to the step. CLEAR zeroes the force store in 256 cycles,
// the feeder then runs the batches, the output sequencer empties the store,
// and the counts return to 0 in the cycle in which OUTPUT ends.
module pfe_controller (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        home_store,
  input  logic        halo_store,
  input  logic        batches_done,
  input  logic        output_done,
  output logic [1:0]  phase,
  output logic        done,
  output logic        intake_open,
  output logic [10:0] home_count,
  output logic [10:0] halo_count,
  output logic        clear_active,
  output logic [7:0]  clear_address,
  output logic        batches_begin,
  output logic        output_begin
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_CLEAR = 2'd1;
  localparam logic [1:0] PHASE_BATCH = 2'd2;
  localparam logic [1:0] PHASE_OUTPUT = 2'd3;

  logic clear_last;

  assign intake_open = (phase == PHASE_IDLE) && !start;
  assign clear_active = (phase == PHASE_CLEAR);
  assign clear_last = clear_active && (clear_address == 8'd255);

  // phase sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      done <= 1'b0;
      clear_address <= '0;
      batches_begin <= 1'b0;
      output_begin <= 1'b0;
    end else begin
      batches_begin <= 1'b0;
      output_begin <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_CLEAR;
            done <= 1'b0;
            clear_address <= '0;
          end
        end
        PHASE_CLEAR: begin
          clear_address <= clear_address + 8'd1;
          if (clear_last) begin
            if (home_count == 11'd0) begin
              phase <= PHASE_OUTPUT;
              output_begin <= 1'b1;
            end else begin
              phase <= PHASE_BATCH;
              batches_begin <= 1'b1;
            end
          end
        end
        PHASE_BATCH: begin
          if (batches_done) begin
            phase <= PHASE_OUTPUT;
            output_begin <= 1'b1;
          end
        end
        default: begin
          if (output_done) begin
            phase <= PHASE_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // record counts
  always_ff @(posedge clk) begin
    if (reset) begin
      home_count <= '0;
      halo_count <= '0;
    end else if ((phase == PHASE_OUTPUT) && output_done) begin
      home_count <= '0;
      halo_count <= '0;
    end else begin
      if (home_store) begin
        home_count <= home_count + 11'd1;
      end
      if (halo_store) begin
        halo_count <= halo_count + 11'd1;
      end
    end
  end

endmodule
