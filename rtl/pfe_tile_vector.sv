// Tile force vector from the scaled term and the distance

module pfe_tile_vector
  import pfe_pkg::*;
  import pfe_math_pkg::*;
(
  input  logic [16:5]           stage_clk,

  input  logic [2:0][12:0]      t4_distance,
  input  logic [2:0][23:0]      t14_scaled,
  input  logic [5:0]            t14_high,

  output logic [2:0][21:0]      t16_force
);

  logic [2:0][12:0]      distance;
  logic [2:0][12:0]      late_distance;
  logic [2:0][1:0][6:0][2:0] t14_digit;
  logic [2:0][1:0][35:0] t15_rows;
  logic                  t15_above;
  logic                  t15_below;

  // Carry the distance to the scaled term
  for (genvar stage = 5; stage <= 15; stage++) begin : g_distance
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

  assign distance = g_distance[13].value;
  assign late_distance = g_distance[15].value;

  // Recode the distance as the multiplier
  for (genvar axis = 0; axis < 3; axis++) begin : g_recode
    logic [14:0] distance_ext;
    assign distance_ext = {distance[axis][12], distance[axis], 1'b0};
    // Register two copies of the digits, one for each half of the scaled term
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      for (genvar k = 0; k < 7; k++) begin : g_digit
        (* keep *)
        always_ff @(posedge stage_clk[14]) begin
          t14_digit[axis][copy][k] <= booth_digit(distance_ext[2 * k +: 3]);
        end
      end
    end
  end

  // Compare the scaled sum with the saturation limits
  // The scaled term is at least 2^23 when the sum of the scaling is at least
  // 2^40, and at most -(2^23 - 1) when the sum lies below -(2^40 - 2^18),
  // which its bits from 2^18 up decide. Bits 40 to 18 of the sum are bits
  // 23 to 1 of the scaled term, and the scaling passes the bits above.
  // The limits are applied to the force, so the compare stays off the
  // product's path.
  always_ff @(posedge stage_clk[15]) begin
    t15_above <= ~t14_high[5] & (|{t14_high[4:0], t14_scaled[0][23]});
    t15_below <= t14_high[5] & (~(&{t14_high[4:0], t14_scaled[0][23]}) | ~(|t14_scaled[0][22:1]));
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [1:0][35:0] rows;
    csa_rows_t        products;
    /* verilator lint_off UNUSEDSIGNAL */
    csa_rows_t        sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [35:0] product;
    logic [23:0] quotient;
    logic        tie;
    logic signed [23:0] rounded;
    logic signed [12:0] limit;
    logic [21:0] limit_force;

    // Form the partial products with the rounding constant
    always_comb begin
      logic [2:0]  digit;
      logic [24:0] partial;
      logic [35:0] row;
      logic        negate_below;
      products = '0;
      negate_below = 1'b0;
      for (int k = 0; k < 7; k++) begin
        digit = t14_digit[axis][0][k];
        partial = 25'(booth_partial(digit, t14_digit[axis][1][k], 26'({t14_scaled[axis][23], t14_scaled[axis]}), 26'({t14_scaled[axis], 1'b0}), 12));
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

    always_ff @(posedge stage_clk[15]) begin
      t15_rows[axis] <= rows;
    end

    // Round half to even and clamp the component
    assign product = t15_rows[axis][0] + t15_rows[axis][1];
    assign quotient = product[35:12];
    assign tie = product[11:0] == '0;
    assign rounded = {quotient[23:1], quotient[0] & ~tie};

    // Form the force of a saturated scaled term from the distance alone
    // A scaled term of +-(2^23 - 1) gives 2^11 times the distance, clamped
    // for a distance of 1024 or more, so the limits of the scaled term are
    // applied here rather than ahead of the product.
    assign limit = t15_below ? -$signed(late_distance[axis]) : $signed(late_distance[axis]);

    always_comb begin
      if (limit > 13'sd1023) begin
        limit_force = 22'h1FFFFF;
      end else if (limit < -13'sd1023) begin
        limit_force = 22'h200001;
      end else begin
        limit_force = {limit[10:0], 11'b0};
      end
    end

    always_ff @(posedge stage_clk[16]) begin
      if (t15_above || t15_below) begin
        t16_force[axis] <= limit_force;
      end else if (rounded > 24'sd2097151) begin
        t16_force[axis] <= 22'h1FFFFF;
      end else if (rounded < -24'sd2097151) begin
        t16_force[axis] <= 22'h200001;
      end else begin
        t16_force[axis] <= rounded[21:0];
      end
    end
  end

endmodule
