// Box-scaling partial products

module pfe_tile_box_rows
  import pfe_pkg::*;
  import pfe_math_pkg::*;
(
  input  logic [7:0][2:0]       digits,
  input  logic [BOX_BITS-1:0]   box,

  output logic [1:0][35:0]      rows
);

  csa_rows_t products;
  /* verilator lint_off UNUSEDSIGNAL */
  csa_rows_t sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Form the partial products with the rounding constant
  always_comb begin
    logic [2:0]  digit;
    logic [21:0] magnitude;
    logic [21:0] partial;
    logic [35:0] row;
    logic        negate_below;
    products = '0;
    negate_below = 1'b0;
    for (int k = 0; k < 8; k++) begin
      digit = digits[k];
      magnitude = digit[1] ? {2'b00, box} : digit[0] ? {1'b0, box, 1'b0} : '0;
      partial = magnitude ^ {22{digit[2]}};
      row = 36'({{14{partial[21]}}, partial} << (2 * k));
      if (k > 0) begin
        row[2 * k - 2] = negate_below;
      end
      products[k] = CSA_WIDTH'(row);
      negate_below = digit[2];
    end
    row = '0;
    row[14] = negate_below;
    row[15] = 1'b1;
    products[8] = CSA_WIDTH'(row);
  end

  // Reduce to two rows
  assign sum = compress(products, 9, 2);
  assign rows[0] = sum[0][35:0];
  assign rows[1] = sum[1][35:0];

endmodule
