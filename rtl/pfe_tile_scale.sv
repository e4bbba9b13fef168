// Tile scaling by the pair coefficients or the restraint term

module pfe_tile_scale
  import pfe_pkg::*;
  import pfe_math_pkg::*;
(
  input  logic [13:2]           stage_clk,

  input  logic [COEFF_BITS-1:0] t1_coeff,
  input  logic                  t1_restraint,
  input  logic                  t1_sign_i,
  input  logic                  t1_sign_j,
  input  logic [25:0]           t6_r2,
  input  logic [2:0][23:0]      t11_basis,

  output logic [23:0]           t13_scaled,
  output logic                  t13_above,
  output logic                  t13_below
);

  localparam int PRODUCT_ROWS = 20;
  localparam int STORED_ROWS = 4;

  localparam int EARLY_BITS = COEFF_BITS + 2;
  localparam int LATE_BITS = 12 + 24 + 1;

  logic [EARLY_BITS-1:0]      early_in;
  logic [LATE_BITS-1:0]       late;
  logic [11:0]                multiplier;
  logic [21:0]                r0_squared;
  logic                       restraint;
  logic                       charge_negative;
  logic signed [27:0]         delta;
  logic signed [24:0]         delta_quotient;
  logic [23:0]                delta_rounded;
  logic [23:0]                auxiliary;
  logic [14:0]                c12_ext;
  logic [14:0]                c6_ext;
  logic [12:0]                cc_ext;
  logic [6:0][2:0]            c12_digit;
  logic [6:0][2:0]            c6_digit;
  logic [5:0][2:0]            cc_digit;
  logic [6:0][2:0]            t11_c12_digit;
  logic [6:0][2:0]            t11_c6_digit;
  logic [5:0][2:0]            t11_cc_digit;
  logic [23:0]                t11_auxiliary;
  logic                       t11_restraint;
  csa_rows_t                  rows;
  /* verilator lint_off UNUSEDSIGNAL */
  csa_rows_t                  stored_sum;
  csa_rows_t                  final_sum;
  logic [46:0]                accumulator;
  logic [46:0]                above_check;
  logic [46:0]                below_check;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STORED_ROWS-1:0][46:0] t12_rows;
  logic [23:0]                quotient;
  logic                       tie;

  // Carry the coefficient entry to r squared
  assign early_in = {t1_sign_i ^ t1_sign_j, t1_restraint, t1_coeff};

  for (genvar stage = 2; stage <= 6; stage++) begin : g_early
    logic [EARLY_BITS-1:0] value;
    if (stage == 2) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= early_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= g_early[stage - 1].value;
      end
    end
  end

  assign {charge_negative, restraint, multiplier, r0_squared} = g_early[6].value;

  // Form the restraint term from r0 squared and r squared
  assign delta = $signed({2'b00, r0_squared, 4'b0100}) - $signed({2'b00, t6_r2});
  assign delta_quotient = delta[27:3];

  always_comb begin
    if (delta_quotient > 25'sd8388607) begin
      delta_rounded = 24'h7FFFFF;
    end else begin
      delta_rounded = {delta_quotient[23:1], delta_quotient[0] & ~(delta[2:0] == 3'b000)};
    end
  end

  assign auxiliary = restraint ? delta_rounded : {1'b0, charge_negative, r0_squared};

  for (genvar stage = 7; stage <= 10; stage++) begin : g_late
    logic [LATE_BITS-1:0] value;
    if (stage == 7) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= {restraint, multiplier, auxiliary};
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= g_late[stage - 1].value;
      end
    end
  end

  assign late = g_late[10].value;

  // Recode C12 or k, minus C6, and the signed Coulomb scale
  assign c12_ext = {2'b00, late[35:24], 1'b0};
  assign c6_ext = {2'b00, late[21:10], 1'b0};
  assign cc_ext = {2'b00, late[9:0], 1'b0};

  for (genvar k = 0; k < 7; k++) begin : g_c12_digit
    assign c12_digit[k] = booth_digit(c12_ext[2 * k +: 3]);
  end

  for (genvar k = 0; k < 7; k++) begin : g_c6_digit
    assign c6_digit[k] = late[36] ? 3'b000 : booth_digit(c6_ext[2 * k +: 3]) ^ 3'b100;
  end

  for (genvar k = 0; k < 6; k++) begin : g_cc_digit
    assign cc_digit[k] = late[36] ? 3'b000 : booth_digit(cc_ext[2 * k +: 3]) ^ {late[22], 2'b00};
  end

  always_ff @(posedge stage_clk[11]) begin
    t11_c12_digit <= c12_digit;
    t11_c6_digit <= c6_digit;
    t11_cc_digit <= cc_digit;
    t11_auxiliary <= late[23:0];
    t11_restraint <= late[36];
  end

  // Form the scaled partial products with the rounding constant
  always_comb begin
    logic [2:0]  digit;
    logic [24:0] operand;
    logic [25:0] magnitude;
    logic [25:0] partial;
    logic [46:0] row;
    logic        negate_below;
    rows = '0;

    // Use free low bits of the C12 rows for the last negate bits and the rounding constant
    operand = t11_restraint ? {t11_auxiliary[23], t11_auxiliary} : {1'b0, t11_basis[0]};
    negate_below = 1'b0;
    for (int k = 0; k < 7; k++) begin
      digit = t11_c12_digit[k];
      magnitude = digit[1] ? {operand[24], operand} : digit[0] ? {operand, 1'b0} : '0;
      partial = magnitude ^ {26{digit[2]}};
      row = 47'({{21{partial[25]}}, partial} << (2 * k + 9));
      if (k > 0) begin
        row[2 * k + 7] = negate_below;
      end
      if (k == 1) begin
        row[10] = t11_cc_digit[5][2];
      end
      if (k == 4) begin
        row[16] = 1'b1;
      end
      if (k == 5) begin
        row[18] = t11_c6_digit[6][2];
      end
      rows[k] = row;
      negate_below = digit[2];
    end

    operand = {1'b0, t11_basis[1]};
    negate_below = 1'b0;
    for (int k = 0; k < 7; k++) begin
      digit = t11_c6_digit[k];
      magnitude = digit[1] ? {operand[24], operand} : digit[0] ? {operand, 1'b0} : '0;
      partial = magnitude ^ {26{digit[2]}};
      row = 47'({{21{partial[25]}}, partial} << (2 * k + 6));
      if (k > 0) begin
        row[2 * k + 4] = negate_below;
      end
      rows[7 + k] = row;
      negate_below = digit[2];
    end

    operand = {1'b0, t11_basis[2]};
    negate_below = 1'b0;
    for (int k = 0; k < 6; k++) begin
      digit = t11_cc_digit[k];
      magnitude = digit[1] ? {operand[24], operand} : digit[0] ? {operand, 1'b0} : '0;
      partial = magnitude ^ {26{digit[2]}};
      row = 47'({{21{partial[25]}}, partial} << (2 * k));
      if (k > 0) begin
        row[2 * k - 2] = negate_below;
      end
      rows[14 + k] = row;
      negate_below = digit[2];
    end
  end

  assign stored_sum = compress(rows, PRODUCT_ROWS, STORED_ROWS);

  always_ff @(posedge stage_clk[12]) begin
    for (int row = 0; row < STORED_ROWS; row++) begin
      t12_rows[row] <= stored_sum[row];
    end
  end

  // Add, then round half to even
  always_comb begin
    csa_rows_t partial_rows;
    partial_rows = '0;
    for (int row = 0; row < STORED_ROWS; row++) begin
      partial_rows[row] = t12_rows[row];
    end
    final_sum = compress(partial_rows, STORED_ROWS, 2);
  end

  assign accumulator = final_sum[0] + final_sum[1];
  assign quotient = accumulator[40:17];
  assign tie = accumulator[16:0] == '0;

  // Compare with the saturation limits beside the sum rather than after it
  // The rows carry the rounding constant, so the scaled term is at least 2^23
  // when their sum is at least 2^40, and at most -(2^23 - 1) when it lies
  // below -(2^40 - 2^18).
  assign above_check = final_sum[0] + final_sum[1] - 47'h0100_0000_0000;
  assign below_check = final_sum[0] + final_sum[1] + 47'h00FF_FFFC_0000;

  always_ff @(posedge stage_clk[13]) begin
    t13_scaled <= {quotient[23:1], quotient[0] & ~tie};
    t13_above <= ~above_check[46];
    t13_below <= below_check[46];
  end

endmodule
