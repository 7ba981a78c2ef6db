// Carry-save reduction of ROWS addends to a registered sum and carry word, modulo 2^W.
// Every level turns each group of three rows into two with 3:2 compressors and passes
// the rest on, until two rows remain. ROW_LIVE marks the bits that each row can set;
// output bits that no live bit reaches, and those that ZERO names, get no register.
module pfe_csa_tree #(
  parameter int                   ROWS = 4,
  parameter int                   W = 16,
  parameter logic [ROWS-1:0][W-1:0] ROW_LIVE = '1,
  parameter logic [1:0][W-1:0]    ZERO = '0
) (
  input  logic                 clk,
  input  logic [ROWS-1:0][W-1:0] rows,
  output logic [W-1:0]         sum,
  output logic [W-1:0]         carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // the same levels on the masks of bits that can be set
  function automatic logic [1:0][W-1:0] output_live();
    logic [W-1:0] live [0:ROWS-1];
    logic [W-1:0] next_live [0:ROWS-1];
    for (int row = 0; row < ROWS; row++) begin
      live[row] = ROW_LIVE[row];
    end
    for (int level = 0; level < LEVELS; level++) begin
      next_live = live;
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        next_live[2*group] = live[3*group] | live[3*group+1] | live[3*group+2];
        next_live[2*group+1] = ((live[3*group] & live[3*group+1])
                              | (live[3*group] & live[3*group+2])
                              | (live[3*group+1] & live[3*group+2])) << 1;
      end
      for (int row = 3 * (rows_after(level) / 3); row < rows_after(level); row++) begin
        next_live[row-rows_after(level)/3] = live[row];
      end
      live = next_live;
    end
    return {live[1], live[0]};
  endfunction

  localparam logic [1:0][W-1:0] LIVE = output_live() & ~ZERO;
  localparam int SUM_BITS = $countones(LIVE[0]);
  localparam int CARRY_BITS = $countones(LIVE[1]);

  // compressor levels
  logic [W-1:0] level_rows [0:ROWS-1];
  logic [W-1:0] next_rows [0:ROWS-1];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      level_rows[row] = rows[row];
    end

    for (int level = 0; level < LEVELS; level++) begin
      next_rows = level_rows;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < rows_after(level) / 3) begin
          next_rows[2*group] = level_rows[3*group] ^ level_rows[3*group+1] ^ level_rows[3*group+2];
          next_rows[2*group+1] = ((level_rows[3*group] & level_rows[3*group+1])
                                | (level_rows[3*group] & level_rows[3*group+2])
                                | (level_rows[3*group+1] & level_rows[3*group+2])) << 1;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * (rows_after(level) / 3) && row < rows_after(level)) begin
          next_rows[row-rows_after(level)/3] = level_rows[row];
        end
      end
      level_rows = next_rows;
    end
  end

  // registers for the live bits only
  logic [SUM_BITS-1:0]   sum_live;
  logic [CARRY_BITS-1:0] carry_live;
  logic [SUM_BITS-1:0]   sum_stored;
  logic [CARRY_BITS-1:0] carry_stored;

  always_comb begin
    int sum_index;
    int carry_index;
    sum_index = 0;
    carry_index = 0;
    for (int bit_index = 0; bit_index < W; bit_index++) begin
      if (LIVE[0][bit_index]) begin
        sum_live[sum_index] = level_rows[0][bit_index];
        sum_index++;
      end
      if (LIVE[1][bit_index]) begin
        carry_live[carry_index] = level_rows[1][bit_index];
        carry_index++;
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_stored <= sum_live;
    carry_stored <= carry_live;
  end

  always_comb begin
    int sum_index;
    int carry_index;
    sum_index = 0;
    carry_index = 0;
    sum = '0;
    carry = '0;
    for (int bit_index = 0; bit_index < W; bit_index++) begin
      if (LIVE[0][bit_index]) begin
        sum[bit_index] = sum_stored[sum_index];
        sum_index++;
      end
      if (LIVE[1][bit_index]) begin
        carry[bit_index] = carry_stored[carry_index];
        carry_index++;
      end
    end
  end

endmodule
