// Force partial products

module pfe_tile_vector_rows
  import pfe_math_pkg::*;
(
  input  logic [23:0]           scaled,
  input  logic [6:0][2:0]       digits,

  output logic [1:0][35:0]      rows
);

  csa_rows_t products;
  /* verilator lint_off UNUSEDSIGNAL */
  csa_rows_t sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Form the partial products with the rounding constant
  always_comb begin
    logic [2:0]  digit;
    logic [24:0] magnitude;
    logic [24:0] partial;
    logic [35:0] row;
    logic        negate_below;
    products = '0;
    negate_below = 1'b0;
    for (int k = 0; k < 7; k++) begin
      digit = digits[k];
      magnitude = digit[1] ? {scaled[23], scaled} : digit[0] ? {scaled, 1'b0} : '0;
      partial = magnitude ^ {25{digit[2]}};
      row = 36'({{11{partial[24]}}, partial} << (2 * k));
      if (k > 0) begin
        row[2 * k - 2] = negate_below;
      end
      products[k] = CSA_WIDTH'(row);
      negate_below = digit[2];
    end
    row = '0;
    row[12] = negate_below;
    row[11] = 1'b1;
    products[7] = CSA_WIDTH'(row);
  end

  // Reduce to two rows
  assign sum = compress(products, 8, 2);

  for (genvar row = 0; row < 2; row++) begin : g_row
    assign rows[row] = sum[row][35:0];
  end

endmodule
