// Tile table read: segment, fraction and fraction squared

module pfe_tile_table
  import pfe_pkg::*;
  import pfe_math_pkg::*;
(
  input  logic [8:7]            stage_clk,

  input  logic [23:5]           t6_r2,

  output logic [2:0][23:0]      t8_c0,
  output logic [2:0][24:0]      t8_c1,
  output logic [2:0][21:0]      t8_c2,
  output logic [6:0][2:0]       t7_fraction_digit,
  output logic [6:0][2:0]       square_digit
);

  logic [11:0]          fraction;
  logic [14:0]          fraction_ext;
  logic [6:0][2:0]      fraction_digit;
  csa_rows_t            square_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  csa_rows_t            square_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0][6:0]     t7_segment;
  logic [1:0][23:0]     t7_square_rows;
  logic [23:0]          square;
  logic [11:0]          square_quotient;
  logic                 square_tie;
  logic [11:0]          square_rounded;
  logic [14:0]          square_ext;
  logic [2:0][23:0]     c0;
  logic [2:0][24:0]     c1;
  logic [2:0][21:0]     c2;

  // Split r squared into segment and fraction
  assign fraction = t6_r2[16:5];
  assign fraction_ext = {2'b00, fraction, 1'b0};

  for (genvar k = 0; k < 7; k++) begin : g_fraction_digit
    assign fraction_digit[k] = booth_digit(fraction_ext[2 * k +: 3]);
  end

  // Lay out the folded square of the fraction with the rounding constant
  always_comb begin
    logic [11:0][23:0] single;
    logic [23:0]       row;
    for (int i = 0; i < 12; i++) begin
      row = '0;
      row[2 * i] = fraction[i];
      for (int j = i + 1; j < 12; j++) begin
        row[i + j + 1] = fraction[i] & fraction[j];
      end
      single[i] = row;
    end
    square_rows = '0;
    square_rows[0] = CSA_WIDTH'(single[0] | single[11]);
    square_rows[1] = CSA_WIDTH'(single[1] | single[10]);
    square_rows[2] = CSA_WIDTH'(single[2] | single[9]);
    square_rows[3] = CSA_WIDTH'(single[3] | single[8]);
    square_rows[4] = CSA_WIDTH'(single[4]);
    square_rows[5] = CSA_WIDTH'(single[5]);
    square_rows[6] = CSA_WIDTH'(single[6]);
    square_rows[7] = CSA_WIDTH'(single[7] | 24'h000800);
  end

  assign square_sum = compress(square_rows, 8, 2);

  // Register one copy of the segment for each part of the table read.
  // The segment decodes into every table bit, about 590 loads in all, so synthesis must keep the copies apart.
  for (genvar copy = 0; copy < 18; copy++) begin : g_segment_copy
    (* keep *)
    always_ff @(posedge stage_clk[7]) begin
      t7_segment[copy] <= t6_r2[23:17];
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    t7_fraction_digit <= fraction_digit;
    t7_square_rows[0] <= square_sum[0][23:0];
    t7_square_rows[1] <= square_sum[1][23:0];
  end

  // Round the fraction squared half to even and recode it
  assign square = t7_square_rows[0] + t7_square_rows[1];
  assign square_quotient = square[23:12];
  assign square_tie = square[11:0] == '0;
  assign square_rounded = {square_quotient[11:1], square_quotient[0] & ~square_tie};
  assign square_ext = {2'b00, square_rounded, 1'b0};

  for (genvar k = 0; k < 7; k++) begin : g_square_digit
    assign square_digit[k] = booth_digit(square_ext[2 * k +: 3]);
  end

  // Read the three basis tables
  pfe_tile_table_rom u_rom (
    .segment (t7_segment),
    .c0_12   (c0[0]),
    .c1_12   (c1[0]),
    .c2_12   (c2[0]),
    .c0_6    (c0[1]),
    .c1_6    (c1[1]),
    .c2_6    (c2[1]),
    .c0_c    (c0[2]),
    .c1_c    (c1[2]),
    .c2_c    (c2[2])
  );

  always_ff @(posedge stage_clk[8]) begin
    t8_c0 <= c0;
    t8_c1 <= c1;
    t8_c2 <= c2;
  end

endmodule
