// Distance squares

module pfe_tile_square_rows
  import pfe_math_pkg::*;
(
  input  logic [2:0][12:0]      distance,
  input  logic [2:0][2:0]       negative,

  output logic [3:0][25:0]      rows
);

  // Lay out a folded square of root plus the correction for a negated root
  function automatic logic [7:0][25:0] square_rows(input logic [11:0] root, input logic negated);
    logic [11:0][25:0] single;
    logic [25:0]       row;
    logic [25:0]       correction;
    for (int i = 0; i < 12; i++) begin
      row = '0;
      row[2 * i] = root[i];
      for (int j = i + 1; j < 12; j++) begin
        row[i + j + 1] = root[i] & root[j];
      end
      single[i] = row;
    end
    correction = negated ? 26'({root, 1'b1}) : '0;
    square_rows[0] = single[0] | single[11];
    square_rows[1] = single[1] | single[10];
    square_rows[2] = single[2] | single[9];
    square_rows[3] = single[3] | single[8];
    square_rows[4] = single[4];
    square_rows[5] = single[5];
    square_rows[6] = single[6];
    square_rows[7] = single[7] | correction;
  endfunction

  // Square the three magnitudes and reduce to four rows
  // Each sign comes in three copies, two for the halves of the magnitude and
  // one for the correction, because one register would reach 60 loads.
  always_comb begin
    csa_rows_t squares;
    /* verilator lint_off UNUSEDSIGNAL */
    csa_rows_t sum;
    logic [CSA_WIDTH-1:0] sum_row;
    logic [12:0] axis_distance;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0][25:0] square;
    logic [11:0] magnitude;
    logic [2:0]  sign;
    squares = '0;
    for (int axis = 0; axis < 3; axis++) begin
      axis_distance = distance[axis];
      sign = negative[axis];
      magnitude = axis_distance[11:0] ^ {{6{sign[1]}}, {6{sign[0]}}};
      square = square_rows(magnitude, sign[2]);
      for (int row = 0; row < 8; row++) begin
        squares[8 * axis + row] = CSA_WIDTH'(square[row]);
      end
    end
    sum = compress(squares, 24, 4);
    for (int row = 0; row < 4; row++) begin
      sum_row = sum[row];
      rows[row] = sum_row[25:0];
    end
  end

endmodule
