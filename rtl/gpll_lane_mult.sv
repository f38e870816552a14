// Booth multiplier tree

module gpll_lane_mult #(
  parameter int DIGITS = 9,
  parameter int MULTIPLICAND_WIDTH = 28,
  parameter int PRODUCT_WIDTH = 44,
  parameter int ADDENDS = 0,
  parameter int CODE_COPIES = 1,
  parameter int MULTIPLICAND_COPIES = 1
) (
  input  logic [3*DIGITS*CODE_COPIES-1:0]                 code,
  input  logic [MULTIPLICAND_WIDTH*MULTIPLICAND_COPIES-1:0] multiplicand,
  input  logic [PRODUCT_WIDTH*(ADDENDS > 0 ? ADDENDS : 1)-1:0] addend,
  output logic [PRODUCT_WIDTH-1:0]                        sum,
  output logic [PRODUCT_WIDTH-1:0]                        carry
);

  // The multiplier comes as Booth digits of an unsigned number, whose top digit is never
  // negative, and the multiplicand is signed. The product plus the addends is returned in
  // carry-save form, modulo 2^PRODUCT_WIDTH. Equal copies of the code and the multiplicand
  // may be given to share out their fanout: code copy c drives the c-th part of every row's
  // bits, and multiplicand copy c the c-th part of the digits.
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 2;
  localparam int ROWS = DIGITS + ADDENDS;
  localparam int PLACED_WIDTH = PRODUCT_WIDTH + ROW_WIDTH + 2 * DIGITS;

  function automatic int rows_at_level(int rows, int level);
    int count;
    count = rows;
    for (int l = 0; l < level; l++)
      count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  function automatic int level_count(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [PRODUCT_WIDTH-1:0]     first_rows [ROWS];

  // Build one partial product per radix-4 digit
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    localparam int SOURCE = j * MULTIPLICAND_COPIES / DIGITS;

    logic [MULTIPLICAND_WIDTH-1:0] factor;
    logic [ROW_WIDTH:0]    shifted;
    logic [ROW_WIDTH-1:0]  row;
    logic                  sign;
    logic [PLACED_WIDTH-1:0] placed;

    assign factor = multiplicand[MULTIPLICAND_WIDTH*SOURCE +: MULTIPLICAND_WIDTH];

    // Bit i of the single multiple is shifted[i+1], of the double multiple shifted[i]
    assign shifted = {{2{factor[MULTIPLICAND_WIDTH-1]}}, factor, 1'b0};

    for (genvar i = 0; i < ROW_WIDTH; i++) begin : g_bit
      localparam int BASE = 3 * DIGITS * (i * CODE_COPIES / ROW_WIDTH) + 3 * j;

      assign row[i] = ((code[BASE+1] & shifted[i+1]) | (code[BASE+2] & shifted[i])) ^ code[BASE];
    end

    assign sign = row[ROW_WIDTH-1];

    // Replace the sign extension by the usual constant bits, and put the previous digit's
    // negation increment into the free low bits of this row.
    if (j == 0) begin : g_first
      assign placed = PLACED_WIDTH'({~sign, sign, sign, row[ROW_WIDTH-2:0]});
    end else begin : g_next
      logic [ROW_WIDTH+2:0] body;

      assign body = {1'b1, ~sign, row[ROW_WIDTH-2:0], 1'b0, code[3*j-3]};
      assign placed = PLACED_WIDTH'(body) << (2 * j - 2);
    end

    assign first_rows[j] = placed[PRODUCT_WIDTH-1:0];
  end

  // Add the extra rows
  for (genvar a = 0; a < ADDENDS; a++) begin : g_addend
    assign first_rows[DIGITS+a] = addend[a*PRODUCT_WIDTH +: PRODUCT_WIDTH];
  end

  // Reduce three rows to two per group and level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at_level(ROWS, level);

    logic [PRODUCT_WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_first
      assign row = first_rows;
    end else begin : g_reduce
      localparam int ABOVE = rows_at_level(ROWS, level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [PRODUCT_WIDTH-1:0] x;
        logic [PRODUCT_WIDTH-1:0] y;
        logic [PRODUCT_WIDTH-1:0] z;
        logic [PRODUCT_WIDTH-1:0] majority;

        assign x = g_level[level-1].row[3*g];
        assign y = g_level[level-1].row[3*g+1];
        assign z = g_level[level-1].row[3*g+2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g+1] = {majority[PRODUCT_WIDTH-2:0], 1'b0};
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
        assign row[2*GROUPS+r] = g_level[level-1].row[3*GROUPS+r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
