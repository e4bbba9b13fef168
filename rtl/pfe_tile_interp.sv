// Tile quadratic interpolation of the basis functions

module pfe_tile_interp
  import pfe_pkg::*;
  import pfe_math_pkg::*;
(
  input  logic [11:9]           stage_clk,

  input  logic [2:0][23:0]      t8_c0,
  input  logic [2:0][24:0]      t8_c1,
  input  logic [2:0][21:0]      t8_c2,
  input  logic [5:0][6:0][2:0]  t8_fraction_digit,
  input  logic [5:0][6:0][2:0]  t8_square_digit,

  output logic [2:0][23:0]      t11_value,
  output logic [2:0][2:0][2:0]  t11_top
);

  logic [2:0][1:0][36:0] t9_linear_rows;
  logic [2:0][1:0][33:0] t9_square_rows;
  logic [2:0][23:0]      t9_c0;
  logic [2:0][24:0]      t10_linear;
  logic [2:0][21:0]      t10_square;
  logic [2:0][23:0]      t10_c0;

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
