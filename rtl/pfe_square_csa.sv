// First stage of a two-stage square: d^2 modulo 2^W as a registered carry-save pair.
// A signed d is taken as its sign s and m = d xor s, so that d^2 = m^2 + s * (2m + 1).
// m^2 uses the squaring array, whose row i holds m[i] at bit 2i and m[i] * m[top:i+1]
// from bit 2i + 2; rows that share no bit are merged first-fit into fewer rows.
module pfe_square_csa #(
  parameter int                D_W = 13,
  parameter bit                D_SIGNED = 1'b1,
  parameter int                W = 26,
  parameter logic [1:0][W-1:0] ZERO = '0
) (
  input  logic           clk,
  input  logic [D_W-1:0] d,
  output logic [W-1:0]   sum,
  output logic [W-1:0]   carry
);

  localparam int M_W = D_SIGNED ? D_W - 1 : D_W;

  // highest bit of row i
  function automatic int row_top(input int row);
    return (row == M_W - 1) ? 2 * row : row + M_W;
  endfunction

  // merged row of each array row: the first one whose bits end below the row's start
  function automatic int merged_row(input int row);
    int top [0:M_W-1];
    int count;
    int place;
    count = 0;
    place = 0;
    for (int current = 0; current <= row; current++) begin
      place = count;
      for (int merged = count - 1; merged >= 0; merged--) begin
        if (top[merged] < 2 * current) begin
          place = merged;
        end
      end
      if (place == count) begin
        count++;
      end
      top[place] = row_top(current);
    end
    return place;
  endfunction

  function automatic int merged_count();
    int count;
    count = 0;
    for (int row = 0; row < M_W; row++) begin
      if (merged_row(row) + 1 > count) begin
        count = merged_row(row) + 1;
      end
    end
    return count;
  endfunction

  localparam int MERGED = merged_count();
  localparam int ROWS = MERGED + (D_SIGNED ? 1 : 0);

  function automatic logic [ROWS-1:0][W-1:0] row_live();
    logic [ROWS-1:0][W-1:0] live;
    live = '0;
    for (int row = 0; row < M_W; row++) begin
      for (int bit_index = 2 * row; bit_index <= row_top(row); bit_index++) begin
        if (bit_index != 2 * row + 1 && bit_index < W) begin
          live[merged_row(row)][bit_index] = 1'b1;
        end
      end
    end
    if (D_SIGNED) begin
      live[ROWS-1] = W'({(M_W + 1){1'b1}});
    end
    return live;
  endfunction

  logic [M_W-1:0]         magnitude;
  logic [ROWS-1:0][W-1:0] rows;

  if (D_SIGNED) begin : g_signed
    assign magnitude = d[M_W-1:0] ^ {M_W{d[D_W-1]}};
  end else begin : g_unsigned
    assign magnitude = d;
  end

  // squaring array rows, merged, and the sign row
  always_comb begin
    rows = '0;
    if (D_SIGNED && d[D_W-1]) begin
      rows[ROWS-1] = W'({magnitude, 1'b1});
    end
    for (int row = 0; row < M_W; row++) begin
      if (magnitude[row]) begin
        rows[merged_row(row)] = rows[merged_row(row)] | ((W'(magnitude) >> (row + 1)) << (2 * row + 2));
        rows[merged_row(row)][2*row] = 1'b1;
      end
    end
  end

  pfe_csa_tree #(
    .ROWS    (ROWS),
    .W       (W),
    .ROW_LIVE(row_live()),
    .ZERO    (ZERO)
  ) u_tree (
    .clk  (clk),
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
