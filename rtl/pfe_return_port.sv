// Return port: one registered valid/ready record toward the merge. It takes the
// PARTIAL of the slot at the return pointer whenever its register is free. After
// FLUSH, once every earlier candidate's PARTIAL has been taken, it scans the 16
// entries in order, one per cycle, and returns an UNLOAD for each valid one.
module pfe_return_port
  import pfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  flush,

  input  logic                  return_ready,
  input  logic [INDEX_W-1:0]    return_index,
  input  logic [FORCE3_W-1:0]   return_force,
  input  logic [PAIRS_W-1:0]    return_pairs,
  output logic                  return_take,
  input  logic                  all_returned,
  output logic                  free,

  output logic [NUM_ENTRIES-1:0] unload_select,
  input  logic                  unload_valid,
  input  logic [INDEX_W-1:0]    unload_index,
  input  logic [FORCE3_W-1:0]   unload_force,
  output logic                  flush_pending,
  output logic                  unloading,

  output logic                  rt_valid,
  input  logic                  rt_ready,
  output logic                  rt_kind,
  output logic [INDEX_W-1:0]    rt_index,
  output logic [FORCE3_W-1:0]   rt_force,
  output logic [PAIRS_W-1:0]    rt_pairs
);

  logic register_free;
  logic unload_step;
  logic unload_take;

  assign register_free = !rt_valid | rt_ready;
  assign return_take = register_free & return_ready;
  assign free = rt_valid & rt_ready & (rt_kind == RT_PARTIAL);

  // Unload scan, with a one-hot entry select. It starts in the cycle after every
  // PARTIAL has been taken, so that the register file's shared read select
  // comes from flops.
  assign unload_take = unloading & unload_valid & register_free;
  assign unload_step = unloading & (register_free | !unload_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      unloading <= 1'b0;
      unload_select <= NUM_ENTRIES'(1);
    end else begin
      if (flush) begin
        flush_pending <= 1'b1;
      end else if (unload_step && unload_select[NUM_ENTRIES-1]) begin
        flush_pending <= 1'b0;
      end
      if (unload_step && unload_select[NUM_ENTRIES-1]) begin
        unloading <= 1'b0;
      end else if (flush_pending && all_returned) begin
        unloading <= 1'b1;
      end
      if (unload_step) begin
        unload_select <= {unload_select[NUM_ENTRIES-2:0], unload_select[NUM_ENTRIES-1]};
      end
    end
  end

  // return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
      rt_kind <= RT_PARTIAL;
    end else if (return_take) begin
      rt_valid <= 1'b1;
      rt_kind <= RT_PARTIAL;
    end else if (unload_take) begin
      rt_valid <= 1'b1;
      rt_kind <= RT_UNLOAD;
    end else if (register_free) begin
      rt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (return_take) begin
      rt_index <= return_index;
      rt_force <= return_force;
      rt_pairs <= return_pairs;
    end else if (unload_take) begin
      rt_index <= unload_index;
      rt_force <= unload_force;
      rt_pairs <= '0;
    end
  end

endmodule
