// First stage of a two-stage multiply: (a + a_increment) * b + BIAS modulo 2^W, as a
// registered carry-save pair. Each radix-4 Booth digit of b selects one row, and 3:2
// compressors reduce the rows to two. The +1 of an inverted row sits in the free low
// bits of the next row; that of the top digit, negative only for a signed b, shares an
// extra row with BIAS, so BIAS must leave bit 2 * (DIGITS - 1) clear.
module pfe_mul_csa #(
  parameter int          A_W = 16,
  parameter bit          A_SIGNED = 1'b0,
  parameter int          B_W = 8,
  parameter bit          B_SIGNED = 1'b0,
  parameter int          W = 24,
  parameter bit          INCREMENT = 1'b0,
  parameter logic [63:0] BIAS = '0
) (
  input  logic           clk,
  input  logic [A_W-1:0] a,
  input  logic           a_increment,
  input  logic [B_W-1:0] b,
  output logic [W-1:0]   sum,
  output logic [W-1:0]   carry
);

  // b with its sign, padded to an even length
  localparam int B_SIGN_W = B_SIGNED ? B_W : B_W + 1;
  localparam int B_EVEN_W = B_SIGN_W + (B_SIGN_W % 2);
  localparam int DIGITS = B_EVEN_W / 2;
  localparam bit EXTRA = B_SIGNED || (BIAS != '0);
  localparam int EXTRA_ROW = DIGITS;
  localparam int INCREMENT_ROW = DIGITS + (EXTRA ? 1 : 0);
  localparam int ROWS = INCREMENT_ROW + (INCREMENT ? 1 : 0);

  // bits that each row can set; two spare rows keep every index in range
  function automatic logic [DIGITS+1:0][W-1:0] row_live();
    logic [DIGITS+1:0][W-1:0] live;
    live = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      live[digit] = {W{1'b1}} << (2 * digit);
      if (digit > 0) begin
        live[digit][2*digit-2] = 1'b1;
      end
    end
    if (EXTRA) begin
      live[EXTRA_ROW] = BIAS[W-1:0];
      live[EXTRA_ROW][2*DIGITS-2] = B_SIGNED;
    end
    if (INCREMENT) begin
      live[INCREMENT_ROW] = B_SIGNED ? {W{1'b1}} : W'({B_W{1'b1}});
    end
    return live;
  endfunction

  localparam logic [DIGITS+1:0][W-1:0] LIVE_ALL = row_live();

  logic [W-1:0]           a_wide;
  logic [W-1:0]           b_wide;
  logic [B_EVEN_W:0]      b_code;
  logic [DIGITS-1:0]      negative;
  logic [ROWS-1:0][W-1:0] partial;

  if (A_SIGNED) begin : g_a_signed
    assign a_wide = W'($signed(a));
  end else begin : g_a_unsigned
    assign a_wide = W'(a);
  end

  if (B_SIGNED) begin : g_b_signed
    assign b_wide = W'($signed(b));
    assign b_code = {(B_EVEN_W)'($signed(b)), 1'b0};
  end else begin : g_b_unsigned
    assign b_wide = W'(b);
    assign b_code = {(B_EVEN_W)'(b), 1'b0};
  end

  // Booth rows: digit = -2 * b[2k+1] + b[2k] + b[2k-1]
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]   code;
    logic         single;
    logic         double;
    logic [W-1:0] magnitude;
    logic [W-1:0] row;

    assign code = b_code[2*digit +: 3];
    assign single = code[1] ^ code[0];
    assign double = (code == 3'b011) | (code == 3'b100);
    assign negative[digit] = code[2] & !(code[1] & code[0]);
    assign magnitude = single ? a_wide : (double ? {a_wide[W-2:0], 1'b0} : '0);
    assign row = (negative[digit] ? ~magnitude : magnitude) << (2 * digit);

    if (digit > 0) begin : g_with_previous
      assign partial[digit] = row | (W'(negative[digit-1]) << (2 * digit - 2));
    end else begin : g_first
      assign partial[digit] = row;
    end
  end

  // +1 of the top digit, and the bias
  if (EXTRA) begin : g_extra
    assign partial[EXTRA_ROW] = BIAS[W-1:0] | (W'(negative[DIGITS-1]) << (2 * DIGITS - 2));
  end

  if (INCREMENT) begin : g_increment
    assign partial[INCREMENT_ROW] = a_increment ? b_wide : '0;
  end

  pfe_csa_tree #(
    .ROWS    (ROWS),
    .W       (W),
    .ROW_LIVE(LIVE_ALL[ROWS-1:0])
  ) u_tree (
    .clk  (clk),
    .rows (partial),
    .sum  (sum),
    .carry(carry)
  );

endmodule
