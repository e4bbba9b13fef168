// Interpolation partial products of one basis

module pfe_tile_interp_rows
  import pfe_math_pkg::*;
(
  input  logic                  clk,

  input  logic [6:0][2:0]       fraction_digit,
  input  logic [6:0][2:0]       square_digit,
  input  logic [24:0]           c1,
  input  logic [21:0]           c2,

  output logic [1:0][36:0]      linear_rows,
  output logic [1:0][33:0]      square_rows
);

  logic [1:0][6:0][2:0] t8_fraction_digit;
  logic [1:0][6:0][2:0] t8_square_digit;
  csa_rows_t            linear_products;
  csa_rows_t            square_products;
  /* verilator lint_off UNUSEDSIGNAL */
  csa_rows_t            linear_sum;
  csa_rows_t            square_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register two copies of each recoded operand, one for each half of the multiplicand
  // The copies sit beside their partial products: registered in another module, each reached its
  // loads through two inverters in series, about 100 ps each (run 015's routed tile).
  for (genvar copy = 0; copy < 2; copy++) begin : g_digit_copy
    (* keep *)
    always_ff @(posedge clk) begin
      t8_fraction_digit[copy] <= fraction_digit;
      t8_square_digit[copy] <= square_digit;
    end
  end

  // Form c1 times the fraction with the rounding constant
  always_comb begin
    logic [2:0]  digit;
    logic [25:0] partial;
    logic [36:0] row;
    logic        negate_below;
    linear_products = '0;
    negate_below = 1'b0;
    for (int k = 0; k < 7; k++) begin
      digit = t8_fraction_digit[0][k];
      partial = booth_partial(digit, t8_fraction_digit[1][k], {c1[24], c1}, {c1, 1'b0}, 13);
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
      digit = t8_square_digit[0][k];
      partial = 23'(booth_partial(digit, t8_square_digit[1][k], 26'({c2[21], c2}), 26'({c2, 1'b0}), 12));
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

endmodule
