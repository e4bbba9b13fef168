// Tile quadratic interpolation of the basis functions

module pfe_tile_interp
  import pfe_pkg::*;
  import pfe_math_pkg::*;
(
  input  logic [11:8]           stage_clk,

  input  logic [6:0][2:0]       t7_fraction_digit,
  input  logic [6:0][2:0]       square_digit,
  input  logic [2:0][23:0]      t8_c0,
  input  logic [2:0][24:0]      t8_c1,
  input  logic [2:0][21:0]      t8_c2,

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
    logic [24:0]      linear;
    logic [21:0]      square;
    logic [26:0]      value;

    // Form both products in their own module, which synthesis maps for speed
    pfe_tile_interp_rows u_rows (
      .clk            (stage_clk[8]),
      .fraction_digit (t7_fraction_digit),
      .square_digit   (square_digit),
      .c1             (t8_c1[basis]),
      .c2             (t8_c2[basis]),
      .linear_rows    (linear_rows),
      .square_rows    (square_rows)
    );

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
