// Tile force vector from the scaled term and the distance

module pfe_tile_vector
  import pfe_pkg::*;
  import pfe_math_pkg::*;
(
  input  logic [15:5]           stage_clk,

  input  logic [2:0][12:0]      t4_distance,
  input  logic [23:0]           t13_scaled,
  input  logic                  t13_above,
  input  logic                  t13_below,

  output logic [2:0][21:0]      t15_force
);

  logic [2:0][12:0]      distance;
  logic [2:0][6:0][2:0]  t13_digit;
  logic [23:0]           scaled;
  logic [2:0][1:0][35:0] t14_rows;

  // Carry the distance to the scaled term
  for (genvar stage = 5; stage <= 12; stage++) begin : g_distance
    logic [2:0][12:0] value;
    if (stage == 5) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= t4_distance;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= g_distance[stage - 1].value;
      end
    end
  end

  assign distance = g_distance[12].value;

  // Recode the distance as the multiplier
  for (genvar axis = 0; axis < 3; axis++) begin : g_recode
    logic [14:0] distance_ext;
    assign distance_ext = {distance[axis][12], distance[axis], 1'b0};
    for (genvar k = 0; k < 7; k++) begin : g_digit
      always_ff @(posedge stage_clk[13]) begin
        t13_digit[axis][k] <= booth_digit(distance_ext[2 * k +: 3]);
      end
    end
  end

  // Saturate the scaled term
  always_comb begin
    if (t13_above) begin
      scaled = 24'h7FFFFF;
    end else if (t13_below) begin
      scaled = 24'h800001;
    end else begin
      scaled = t13_scaled[23:0];
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    csa_rows_t rows;
    /* verilator lint_off UNUSEDSIGNAL */
    csa_rows_t sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [35:0] product;
    logic [23:0] quotient;
    logic        tie;
    logic signed [23:0] rounded;

    // Form the force partial products with the rounding constant
    always_comb begin
      logic [6:0][2:0] digits;
      logic [2:0]      digit;
      logic [24:0]     magnitude;
      logic [24:0]     partial;
      logic [35:0]     row;
      logic            negate_below;
      digits = t13_digit[axis];
      rows = '0;
      negate_below = 1'b0;
      for (int k = 0; k < 7; k++) begin
        digit = digits[k];
        magnitude = digit[1] ? {scaled[23], scaled} : digit[0] ? {scaled, 1'b0} : '0;
        partial = magnitude ^ {25{digit[2]}};
        row = 36'({{11{partial[24]}}, partial} << (2 * k));
        if (k > 0) begin
          row[2 * k - 2] = negate_below;
        end
        rows[k] = CSA_WIDTH'(row);
        negate_below = digit[2];
      end
      row = '0;
      row[12] = negate_below;
      row[11] = 1'b1;
      rows[7] = CSA_WIDTH'(row);
    end

    assign sum = compress(rows, 8, 2);

    always_ff @(posedge stage_clk[14]) begin
      t14_rows[axis][0] <= sum[0][35:0];
      t14_rows[axis][1] <= sum[1][35:0];
    end

    // Round half to even and clamp the component
    assign product = t14_rows[axis][0] + t14_rows[axis][1];
    assign quotient = product[35:12];
    assign tie = product[11:0] == '0;
    assign rounded = {quotient[23:1], quotient[0] & ~tie};

    always_ff @(posedge stage_clk[15]) begin
      if (rounded > 24'sd2097151) begin
        t15_force[axis] <= 22'h1FFFFF;
      end else if (rounded < -24'sd2097151) begin
        t15_force[axis] <= 22'h200001;
      end else begin
        t15_force[axis] <= rounded[21:0];
      end
    end
  end

endmodule
