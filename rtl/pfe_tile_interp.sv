// Tile quadratic interpolation of the basis functions

module pfe_tile_interp
  import pfe_pkg::*;
  import pfe_math_pkg::*;
(
  input  logic [11:8]           stage_clk,

  input  logic [6:0][2:0]       t7_fraction_digit,
  input  logic [1:0][23:0]      t7_square_rows,
  input  logic [2:0][23:0]      t8_c0,
  input  logic [2:0][24:0]      t8_c1,
  input  logic [2:0][21:0]      t8_c2,

  output logic [2:0][23:0]      t11_value,
  output logic [2:0][2:0][2:0]  t11_top
);

  logic [23:0]           fraction_square;
  logic [11:0]           square_quotient;
  logic                  square_tie;
  logic [11:0]           square_rounded;
  logic [14:0]           square_ext;
  logic [6:0][2:0]       square_digit;
  logic [5:0][6:0][2:0]  t8_fraction_digit;
  logic [5:0][6:0][2:0]  t8_square_digit;
  logic [2:0][1:0][36:0] t9_linear_rows;
  logic [2:0][1:0][33:0] t9_square_rows;
  logic [2:0][23:0]      t9_c0;
  logic [2:0][24:0]      t10_linear;
  logic [2:0][21:0]      t10_square;
  logic [2:0][23:0]      t10_c0;

  // Round the fraction squared half to even and recode it
  assign fraction_square = t7_square_rows[0] + t7_square_rows[1];
  assign square_quotient = fraction_square[23:12];
  assign square_tie = fraction_square[11:0] == '0;
  assign square_rounded = {square_quotient[11:1], square_quotient[0] & ~square_tie};
  assign square_ext = {2'b00, square_rounded, 1'b0};

  for (genvar k = 0; k < 7; k++) begin : g_square_digit
    assign square_digit[k] = booth_digit(square_ext[2 * k +: 3]);
  end

  // Register two copies of the recoded fraction and fraction squared for each basis
  // Each digit drives the partial products of all three bases, about 100 loads,
  // so they are split over six copies that synthesis must keep, one for each
  // half of a basis's multiplicand. The copies sit in this module, beside their
  // loads, because across a module boundary synthesis gave each copy two
  // inverters in series of about 100 ps each (run 021).
  for (genvar copy = 0; copy < 6; copy++) begin : g_digit_copy
    (* keep *)
    always_ff @(posedge stage_clk[8]) begin
      t8_fraction_digit[copy] <= t7_fraction_digit;
      t8_square_digit[copy] <= square_digit;
    end
  end

  for (genvar basis = 0; basis < 3; basis++) begin : g_basis
    logic [1:0][36:0] linear_rows;
    logic [1:0][33:0] square_rows;
    csa_rows_t        linear_products;
    csa_rows_t        square_products;
    /* verilator lint_off UNUSEDSIGNAL */
    csa_rows_t        linear_sum;
    csa_rows_t        square_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [24:0]      linear;
    logic [21:0]      square;
    logic [26:0]      value;

    // Form c1 times the fraction with the rounding constant
    always_comb begin
      logic [2:0]  digit;
      logic [25:0] partial;
      logic [36:0] row;
      logic        negate_below;
      linear_products = '0;
      negate_below = 1'b0;
      for (int k = 0; k < 7; k++) begin
        digit = t8_fraction_digit[2 * basis][k];
        partial = booth_partial(digit, t8_fraction_digit[2 * basis + 1][k], {t8_c1[basis][24], t8_c1[basis]}, {t8_c1[basis], 1'b0}, 13);
        row = 37'({{11{partial[25]}}, partial} << (2 * k));
        if (k > 0) begin
          row[2 * k - 2] = negate_below;
        end
        linear_products[k] = CSA_WIDTH'(row);
        negate_below = digit[2];
      end
      row = '0;
      row[12] = negate_below;
      row[11] = 1'b1;
      linear_products[7] = CSA_WIDTH'(row);
    end

    // Form c2 times the fraction squared with the rounding constant
    always_comb begin
      logic [2:0]  digit;
      logic [22:0] partial;
      logic [36:0] row;
      logic        negate_below;
      square_products = '0;
      negate_below = 1'b0;
      for (int k = 0; k < 7; k++) begin
        digit = t8_square_digit[2 * basis][k];
        partial = 23'(booth_partial(digit, t8_square_digit[2 * basis + 1][k], 26'({t8_c2[basis][21], t8_c2[basis]}), 26'({t8_c2[basis], 1'b0}), 12));
        row = 37'({{14{partial[22]}}, partial} << (2 * k));
        if (k > 0) begin
          row[2 * k - 2] = negate_below;
        end
        square_products[k] = CSA_WIDTH'(row);
        negate_below = digit[2];
      end
      row = '0;
      row[12] = negate_below;
      row[11] = 1'b1;
      square_products[7] = CSA_WIDTH'(row);
    end

    // Reduce each product to two rows
    assign linear_sum = compress(linear_products, 8, 2);
    assign square_sum = compress(square_products, 8, 2);

    for (genvar row = 0; row < 2; row++) begin : g_row
      assign linear_rows[row] = linear_sum[row][36:0];
      assign square_rows[row] = square_sum[row][33:0];
    end

    always_ff @(posedge stage_clk[9]) begin
      t9_linear_rows[basis] <= linear_rows;
      t9_square_rows[basis] <= square_rows;
      t9_c0[basis] <= t8_c0[basis];
    end

    // Round both products half to even in their own module
    pfe_tile_interp_round u_round (
      .linear_rows (t9_linear_rows[basis]),
      .square_rows (t9_square_rows[basis]),
      .linear      (linear),
      .square      (square)
    );

    always_ff @(posedge stage_clk[10]) begin
      t10_linear[basis] <= linear;
      t10_square[basis] <= square;
      t10_c0[basis] <= t9_c0[basis];
    end

    // Sum the terms, which the scaling saturates to the table range
    assign value = {3'b000, t10_c0[basis]} + {{2{t10_linear[basis][24]}}, t10_linear[basis]}
                 + {{5{t10_square[basis][21]}}, t10_square[basis]};

    always_ff @(posedge stage_clk[11]) begin
      t11_value[basis] <= value[23:0];
    end

    // Register three copies of the top bits, from which the scaling
    // decides the range of each byte of the basis
    for (genvar copy = 0; copy < 3; copy++) begin : g_top_copy
      (* keep *)
      always_ff @(posedge stage_clk[11]) begin
        t11_top[basis][copy] <= value[26:24];
      end
    end
  end

endmodule
