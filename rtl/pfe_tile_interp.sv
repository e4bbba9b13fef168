// Tile quadratic interpolation of the basis functions

module pfe_tile_interp
  import pfe_pkg::*;
  import pfe_math_pkg::*;
(
  input  logic [11:9]           stage_clk,

  input  logic [2:0][23:0]      t8_c0,
  input  logic [2:0][24:0]      t8_c1,
  input  logic [2:0][21:0]      t8_c2,
  input  logic [2:0][6:0][2:0]  t8_fraction_digit,
  input  logic [2:0][6:0][2:0]  t8_square_digit,

  output logic [2:0][23:0]      t11_basis
);

  logic [2:0][1:0][36:0] t9_linear_rows;
  logic [2:0][1:0][33:0] t9_square_rows;
  logic [2:0][23:0]      t9_c0;
  logic [2:0][24:0]      t10_linear;
  logic [2:0][21:0]      t10_square;
  logic [2:0][23:0]      t10_c0;

  for (genvar basis = 0; basis < 3; basis++) begin : g_basis
    // Read the digits from the basis's own copy
    localparam int DIGIT_COPY = basis;

    csa_rows_t linear_rows;
    csa_rows_t square_rows;
    /* verilator lint_off UNUSEDSIGNAL */
    csa_rows_t linear_sum;
    csa_rows_t square_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [36:0] linear_product;
    logic [24:0] linear_quotient;
    logic        linear_tie;
    logic [33:0] square_product;
    logic [21:0] square_quotient;
    logic        square_tie;
    logic signed [26:0] value;
    logic [23:0] basis_value;

    // Form c1 times the fraction with the rounding constant
    always_comb begin
      logic [2:0]  digit;
      logic [25:0] magnitude;
      logic [25:0] partial;
      logic [36:0] row;
      logic        negate_below;
      linear_rows = '0;
      negate_below = 1'b0;
      for (int k = 0; k < 7; k++) begin
        digit = t8_fraction_digit[DIGIT_COPY][k];
        magnitude = digit[1] ? {t8_c1[basis][24], t8_c1[basis]} : digit[0] ? {t8_c1[basis], 1'b0} : '0;
        partial = magnitude ^ {26{digit[2]}};
        row = 37'({{11{partial[25]}}, partial} << (2 * k));
        if (k > 0) begin
          row[2 * k - 2] = negate_below;
        end
        linear_rows[k] = CSA_WIDTH'(row);
        negate_below = digit[2];
      end
      row = '0;
      row[12] = negate_below;
      row[11] = 1'b1;
      linear_rows[7] = CSA_WIDTH'(row);
    end

    // Form c2 times the fraction squared with the rounding constant
    always_comb begin
      logic [2:0]  digit;
      logic [22:0] magnitude;
      logic [22:0] partial;
      logic [36:0] row;
      logic        negate_below;
      square_rows = '0;
      negate_below = 1'b0;
      for (int k = 0; k < 7; k++) begin
        digit = t8_square_digit[DIGIT_COPY][k];
        magnitude = digit[1] ? {t8_c2[basis][21], t8_c2[basis]} : digit[0] ? {t8_c2[basis], 1'b0} : '0;
        partial = magnitude ^ {23{digit[2]}};
        row = 37'({{14{partial[22]}}, partial} << (2 * k));
        if (k > 0) begin
          row[2 * k - 2] = negate_below;
        end
        square_rows[k] = CSA_WIDTH'(row);
        negate_below = digit[2];
      end
      row = '0;
      row[12] = negate_below;
      row[11] = 1'b1;
      square_rows[7] = CSA_WIDTH'(row);
    end

    assign linear_sum = compress(linear_rows, 8, 2);
    assign square_sum = compress(square_rows, 8, 2);

    always_ff @(posedge stage_clk[9]) begin
      t9_linear_rows[basis][0] <= linear_sum[0][36:0];
      t9_linear_rows[basis][1] <= linear_sum[1][36:0];
      t9_square_rows[basis][0] <= square_sum[0][33:0];
      t9_square_rows[basis][1] <= square_sum[1][33:0];
      t9_c0[basis] <= t8_c0[basis];
    end

    // Round both products half to even
    assign linear_product = t9_linear_rows[basis][0] + t9_linear_rows[basis][1];
    assign linear_quotient = linear_product[36:12];
    assign linear_tie = linear_product[11:0] == '0;
    assign square_product = t9_square_rows[basis][0] + t9_square_rows[basis][1];
    assign square_quotient = square_product[33:12];
    assign square_tie = square_product[11:0] == '0;

    always_ff @(posedge stage_clk[10]) begin
      t10_linear[basis] <= {linear_quotient[24:1], linear_quotient[0] & ~linear_tie};
      t10_square[basis] <= {square_quotient[21:1], square_quotient[0] & ~square_tie};
      t10_c0[basis] <= t9_c0[basis];
    end

    // Sum the terms and saturate to the table range
    assign value = $signed({3'b000, t10_c0[basis]})
                 + $signed({{2{t10_linear[basis][24]}}, t10_linear[basis]})
                 + $signed({{5{t10_square[basis][21]}}, t10_square[basis]});

    always_comb begin
      if (value < 0) begin
        basis_value = '0;
      end else if (value > 27'sd16777215) begin
        basis_value = '1;
      end else begin
        basis_value = value[23:0];
      end
    end

    always_ff @(posedge stage_clk[11]) begin
      t11_basis[basis] <= basis_value;
    end
  end

endmodule
