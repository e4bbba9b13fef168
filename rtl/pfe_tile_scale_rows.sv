// Scaling partial products

module pfe_tile_scale_rows
  import pfe_math_pkg::*;
#(
  parameter int RESTRAINT_COPIES = 3,
  parameter int STORED_ROWS = 5
) (
  input  logic [2:0][23:0]              value,
  input  logic [2:0][2:0][2:0]          top,
  input  logic [23:0]                   auxiliary,
  input  logic [RESTRAINT_COPIES-1:0]   restraint,
  input  logic [6:0][2:0]               c12_digit,
  input  logic [6:0][2:0]               c6_digit,
  input  logic [5:0][2:0]               cc_digit,

  output logic [STORED_ROWS-1:0][46:0]  rows
);

  localparam int PRODUCT_ROWS = 20;

  logic [2:0][23:0] basis;
  csa_rows_t        products;
  /* verilator lint_off UNUSEDSIGNAL */
  csa_rows_t        sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Saturate the basis values to [0, 2^24 - 1], each copy of the top bits deciding eight bits
  for (genvar index = 0; index < 3; index++) begin : g_basis
    for (genvar part = 0; part < 3; part++) begin : g_part
      logic [2:0] range_bits;
      assign range_bits = top[index][part];
      assign basis[index][8 * part +: 8] = range_bits[2] ? 8'h00 : range_bits[1:0] != 2'b00 ? 8'hFF : value[index][8 * part +: 8];
    end
  end

  // Form the scaled partial products with the rounding constant
  always_comb begin
    logic [2:0]  digit;
    logic [24:0] operand;
    logic [24:0] restraint_operand;
    logic [24:0] basis_operand;
    logic [25:0] magnitude;
    logic [25:0] partial;
    logic [46:0] row;
    logic        negate_below;
    products = '0;

    // Use free low bits of the C12 rows for the last negate bits and the rounding constant
    restraint_operand = {auxiliary[23], auxiliary};
    basis_operand = {1'b0, basis[0]};
    for (int index = 0; index < 25; index++) begin
      operand[index] = restraint[index * RESTRAINT_COPIES / 25] ? restraint_operand[index] : basis_operand[index];
    end
    negate_below = 1'b0;
    for (int k = 0; k < 7; k++) begin
      digit = c12_digit[k];
      magnitude = digit[1] ? {operand[24], operand} : digit[0] ? {operand, 1'b0} : '0;
      partial = magnitude ^ {26{digit[2]}};
      row = 47'({{21{partial[25]}}, partial} << (2 * k + 9));
      if (k > 0) begin
        row[2 * k + 7] = negate_below;
      end
      if (k == 1) begin
        row[10] = cc_digit[5][2];
      end
      if (k == 4) begin
        row[16] = 1'b1;
      end
      if (k == 5) begin
        row[18] = c6_digit[6][2];
      end
      products[k] = row;
      negate_below = digit[2];
    end

    operand = {1'b0, basis[1]};
    negate_below = 1'b0;
    for (int k = 0; k < 7; k++) begin
      digit = c6_digit[k];
      magnitude = digit[1] ? {operand[24], operand} : digit[0] ? {operand, 1'b0} : '0;
      partial = magnitude ^ {26{digit[2]}};
      row = 47'({{21{partial[25]}}, partial} << (2 * k + 6));
      if (k > 0) begin
        row[2 * k + 4] = negate_below;
      end
      products[7 + k] = row;
      negate_below = digit[2];
    end

    operand = {1'b0, basis[2]};
    negate_below = 1'b0;
    for (int k = 0; k < 6; k++) begin
      digit = cc_digit[k];
      magnitude = digit[1] ? {operand[24], operand} : digit[0] ? {operand, 1'b0} : '0;
      partial = magnitude ^ {26{digit[2]}};
      row = 47'({{21{partial[25]}}, partial} << (2 * k));
      if (k > 0) begin
        row[2 * k - 2] = negate_below;
      end
      products[14 + k] = row;
      negate_below = digit[2];
    end
  end

  // Reduce the twenty rows
  assign sum = compress(products, PRODUCT_ROWS, STORED_ROWS);

  for (genvar row = 0; row < STORED_ROWS; row++) begin : g_row
    assign rows[row] = sum[row];
  end

endmodule
