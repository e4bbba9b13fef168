// Tile scaling by the pair coefficients or the restraint term

module pfe_tile_scale
  import pfe_pkg::*;
  import pfe_math_pkg::*;
(
  input  logic [14:2]           stage_clk,

  input  logic [COEFF_BITS-1:0] t1_coeff,
  input  logic                  t1_restraint,
  input  logic                  t1_sign_i,
  input  logic                  t1_sign_j,
  input  logic [25:0]           t6_r2,
  input  logic [2:0][23:0]      t11_value,
  input  logic [2:0][2:0][2:0]  t11_top,

  output logic [2:0][23:0]      t14_scaled,
  output logic [5:0]            t14_high
);

  localparam int STORED_ROWS = 5;

  localparam int EARLY_BITS = COEFF_BITS + 2;
  localparam int LATE_BITS = 12 + 26 + 1;
  localparam int RESTRAINT_COPIES = 3;

  logic [EARLY_BITS-1:0]      early_in;
  logic [LATE_BITS-1:0]       late;
  logic [11:0]                multiplier;
  logic [21:0]                r0_squared;
  logic                       restraint;
  logic                       charge_negative;
  logic signed [27:0]         delta;
  logic signed [24:0]         delta_quotient;
  logic [23:0]                delta_rounded;
  logic [25:0]                difference;
  logic                       late_sticky;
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
  logic [RESTRAINT_COPIES-1:0] t11_restraint;
  logic [STORED_ROWS-1:0][46:0] stored_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  csa_rows_t                  final_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STORED_ROWS-1:0][46:0] t12_rows;
  logic [20:0]                low_sum;
  logic [2:0]                 t13_low;
  logic                       t13_tie;
  logic                       t13_carry;
  logic [1:0][26:0]           t13_high;
  logic [26:0]                high_sum;
  logic [23:0]                quotient;
  logic [23:0]                scaled;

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

  // Form the restraint difference from r0 squared and r squared
  // Only the subtraction is done at T7. The rounding waits for T11, so the
  // difference travels as its quotient by 8 and a sticky bit.
  assign delta = $signed({2'b00, r0_squared, 4'b0100}) - $signed({2'b00, t6_r2});
  assign difference = restraint ? {delta[27:3], delta[2:0] != 3'b000} : {3'b000, charge_negative, r0_squared};

  for (genvar stage = 7; stage <= 10; stage++) begin : g_late
    logic [LATE_BITS-1:0] value;
    if (stage == 7) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= {restraint, multiplier, difference};
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= g_late[stage - 1].value;
      end
    end
  end

  assign late = g_late[10].value;

  // Round the restraint term
  assign delta_quotient = late[25:1];
  assign late_sticky = late[0];

  always_comb begin
    if (delta_quotient > 25'sd8388607) begin
      delta_rounded = 24'h7FFFFF;
    end else begin
      delta_rounded = {delta_quotient[23:1], delta_quotient[0] & late_sticky};
    end
  end

  assign auxiliary = late[38] ? delta_rounded : late[23:0];

  // Recode C12 or k, minus C6, and the signed Coulomb scale
  assign c12_ext = {2'b00, late[37:26], 1'b0};
  assign c6_ext = {2'b00, late[21:10], 1'b0};
  assign cc_ext = {2'b00, late[9:0], 1'b0};

  for (genvar k = 0; k < 7; k++) begin : g_c12_digit
    assign c12_digit[k] = booth_digit(c12_ext[2 * k +: 3]);
  end

  for (genvar k = 0; k < 7; k++) begin : g_c6_digit
    assign c6_digit[k] = late[38] ? 3'b000 : booth_digit(c6_ext[2 * k +: 3]) ^ 3'b100;
  end

  for (genvar k = 0; k < 6; k++) begin : g_cc_digit
    assign cc_digit[k] = late[38] ? 3'b000 : booth_digit(cc_ext[2 * k +: 3]) ^ {late[22], 2'b00};
  end

  always_ff @(posedge stage_clk[11]) begin
    t11_c12_digit <= c12_digit;
    t11_c6_digit <= c6_digit;
    t11_cc_digit <= cc_digit;
    t11_auxiliary <= auxiliary;
  end

  // Register copies of the restraint flag, each selecting a third of the operand
  for (genvar copy = 0; copy < RESTRAINT_COPIES; copy++) begin : g_restraint_copy
    (* keep *)
    always_ff @(posedge stage_clk[11]) begin
      t11_restraint[copy] <= late[38];
    end
  end

  // Saturate the basis values and form the scaled partial products
  // The array sits in its own module, so that synthesis maps it for speed
  // without slowing it to the longest path of the rest of the scaling.
  pfe_tile_scale_rows #(
    .RESTRAINT_COPIES (RESTRAINT_COPIES),
    .STORED_ROWS      (STORED_ROWS)
  ) u_rows (
    .value      (t11_value),
    .top        (t11_top),
    .auxiliary  (t11_auxiliary),
    .restraint  (t11_restraint),
    .c12_digit  (t11_c12_digit),
    .c6_digit   (t11_c6_digit),
    .cc_digit   (t11_cc_digit),
    .rows       (stored_rows)
  );

  always_ff @(posedge stage_clk[12]) begin
    t12_rows <= stored_rows;
  end

  // Reduce to two rows and add the low 20 bits
  always_comb begin
    csa_rows_t partial_rows;
    partial_rows = '0;
    for (int row = 0; row < STORED_ROWS; row++) begin
      partial_rows[row] = t12_rows[row];
    end
    final_sum = compress(partial_rows, STORED_ROWS, 2);
  end

  assign low_sum = final_sum[0][19:0] + final_sum[1][19:0];

  always_ff @(posedge stage_clk[13]) begin
    t13_low <= low_sum[19:17];
    t13_tie <= low_sum[16:0] == '0;
    t13_carry <= low_sum[20];
    t13_high[0] <= final_sum[0][46:20];
    t13_high[1] <= final_sum[1][46:20];
  end

  // Add the high bits, then round half to even
  assign high_sum = t13_high[0] + t13_high[1] + 27'(t13_carry);
  assign quotient = {high_sum[20:0], t13_low};
  assign scaled = {quotient[23:1], quotient[0] & ~t13_tie};

  // Register one copy of the scaled term for each axis of the force, and the
  // bits of the sum above it for the saturation compare of the force stage
  for (genvar axis = 0; axis < 3; axis++) begin : g_scaled_copy
    (* keep *)
    always_ff @(posedge stage_clk[14]) begin
      t14_scaled[axis] <= scaled;
    end
  end

  always_ff @(posedge stage_clk[14]) begin
    t14_high <= high_sum[26:21];
  end

endmodule
