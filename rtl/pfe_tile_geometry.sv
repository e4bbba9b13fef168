// Tile geometry: distance, box scaling, r squared and cutoff

module pfe_tile_geometry
  import pfe_pkg::*;
  import pfe_math_pkg::*;
(
  input  logic                core_clk,
  input  logic [6:2]          stage_clk,
  input  logic [BOX_BITS-1:0] box_x,
  input  logic [BOX_BITS-1:0] box_y,
  input  logic [BOX_BITS-1:0] box_z,

  input  logic [2:0][15:0]    t1_position_i,
  input  logic [2:0][15:0]    t1_position_j,

  output logic [2:0][12:0]    t4_distance,
  output logic [25:0]         t6_r2,
  output logic                t6_inside
);

  logic [2:0][BOX_BITS-1:0] box;
  logic [2:0][7:0][2:0]     t2_digit;
  logic [2:0][1:0][35:0]    t3_rows;
  logic [2:0]               t4_saturated;
  logic [2:0]               axis_saturated;
  logic [2:0][2:0]          t4_negative;
  logic [3:0][25:0]         t5_rows_next;
  logic [3:0][25:0]         t5_rows;
  logic [25:0]              r2_next;
  logic                     t5_saturated;

  // Register the box lengths, which stay static while records are in flight
  always_ff @(posedge core_clk) begin
    box <= {box_z, box_y, box_x};
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [15:0] difference;
    logic [16:0] difference_ext;
    logic [7:0][2:0] difference_digit;
    logic [1:0][35:0] box_rows;
    csa_rows_t   products;
    /* verilator lint_off UNUSEDSIGNAL */
    csa_rows_t   box_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [35:0] product;
    logic [19:0] quotient;
    logic        tie;
    logic signed [19:0] rounded;
    logic [12:0] distance;
    logic        saturated;

    // Take the wrapped difference and recode it
    assign difference = t1_position_i[axis] - t1_position_j[axis];
    assign difference_ext = {difference, 1'b0};

    for (genvar k = 0; k < 8; k++) begin : g_digit
      assign difference_digit[k] = booth_digit(difference_ext[2 * k +: 3]);
    end

    always_ff @(posedge stage_clk[2]) begin
      t2_digit[axis] <= difference_digit;
    end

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
        digit = t2_digit[axis][k];
        magnitude = digit[1] ? {2'b00, box[axis]} : digit[0] ? {1'b0, box[axis], 1'b0} : '0;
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

    assign box_sum = compress(products, 9, 2);
    assign box_rows[0] = box_sum[0][35:0];
    assign box_rows[1] = box_sum[1][35:0];

    always_ff @(posedge stage_clk[3]) begin
      t3_rows[axis] <= box_rows;
    end

    // Round half to even and saturate the distance
    assign product = t3_rows[axis][0] + t3_rows[axis][1];
    assign quotient = product[35:16];
    assign tie = product[15:0] == '0;
    assign rounded = {quotient[19:1], quotient[0] & ~tie};

    always_comb begin
      saturated = 1'b1;
      if (rounded > 20'sd4095) begin
        distance = 13'd4095;
      end else if (rounded < -20'sd4095) begin
        distance = -13'd4095;
      end else begin
        distance = rounded[12:0];
        saturated = 1'b0;
      end
    end

    assign axis_saturated[axis] = saturated;

    always_ff @(posedge stage_clk[4]) begin
      t4_distance[axis] <= distance;
    end

    // Register three copies of the sign for the square, two for the halves
    // of the magnitude and one for the correction
    for (genvar copy = 0; copy < 3; copy++) begin : g_sign_copy
      (* keep *)
      always_ff @(posedge stage_clk[4]) begin
        t4_negative[axis][copy] <= distance[12];
      end
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    t4_saturated <= axis_saturated;
  end

  // Square the distance magnitudes and reduce to four rows in their own module
  pfe_tile_square_rows u_squares (
    .distance (t4_distance),
    .negative (t4_negative),
    .rows     (t5_rows_next)
  );

  always_ff @(posedge stage_clk[5]) begin
    t5_rows <= t5_rows_next;
    t5_saturated <= |t4_saturated;
  end

  // Add r squared and compare with the cutoff
  always_comb begin
    csa_rows_t rows;
    /* verilator lint_off UNUSEDSIGNAL */
    csa_rows_t sum;
    /* verilator lint_on UNUSEDSIGNAL */
    rows = '0;
    for (int row = 0; row < 4; row++) begin
      rows[row] = CSA_WIDTH'(t5_rows[row]);
    end
    sum = compress(rows, 4, 2);
    r2_next = sum[0][25:0] + sum[1][25:0];
  end

  always_ff @(posedge stage_clk[6]) begin
    t6_r2 <= r2_next;
    t6_inside <= (r2_next[25:24] == 2'b00) & ~t5_saturated;
  end

endmodule
