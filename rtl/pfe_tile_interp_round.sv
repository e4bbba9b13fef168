// Interpolation product rounding

module pfe_tile_interp_round (
  input  logic [1:0][36:0]      linear_rows,
  input  logic [1:0][33:0]      square_rows,

  output logic [24:0]           linear,
  output logic [21:0]           square
);

  logic [36:0] linear_product;
  logic [33:0] square_product;

  // Add each product's rows and round half to even
  assign linear_product = linear_rows[0] + linear_rows[1];
  assign square_product = square_rows[0] + square_rows[1];
  assign linear = {linear_product[36:13], linear_product[12] & ~(linear_product[11:0] == '0)};
  assign square = {square_product[33:13], square_product[12] & ~(square_product[11:0] == '0)};

endmodule
