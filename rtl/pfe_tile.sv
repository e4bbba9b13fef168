// Quena-PFE force tile

module pfe_tile
  import pfe_pkg::*;
#(
  parameter int SLOTS = TILE_SLOTS
) (
  input  logic                        core_clk,
  input  logic                        rst_n,

  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  input  logic [BOX_BITS-1:0]         box_x,
  input  logic [BOX_BITS-1:0]         box_y,
  input  logic [BOX_BITS-1:0]         box_z,

  input  logic                        in_valid,
  input  logic [RECORD_BITS-1:0]      in_record,
  input  logic [COEFF_BITS-1:0]       in_coeff,
  output logic                        in_ready,

  output logic                        out_valid,
  output logic [OWNER_BITS-1:0]       out_owner,
  output logic [FORCE_BITS-1:0]       out_force_x,
  output logic [FORCE_BITS-1:0]       out_force_y,
  output logic [FORCE_BITS-1:0]       out_force_z,
  output logic [COUNT_BITS-1:0]       out_count,
  input  logic                        out_ready,

  output logic                        idle
);

  localparam int STAGES = 17;
  localparam int INPUT_ENABLE_COPIES = 5;
  localparam int SLOT_BITS = SLOTS > 1 ? $clog2(SLOTS) : 1;

  logic [INPUT_ENABLE_COPIES-1:0] input_enable;
  logic                       slot_enable;
  logic [STAGES:1]            stage_clk;
  logic                       t16_valid;

  logic                       queue_empty;
  logic                       t1_valid;
  logic [2:0][15:0]           t1_position_i;
  logic [2:0][15:0]           t1_position_j;
  logic                       t1_sign_i;
  logic                       t1_sign_j;
  logic [OWNER_BITS-1:0]      t1_owner;
  logic                       t1_restraint;
  logic [SLOT_BITS-1:0]       t1_slot;
  logic                       t1_flush;
  logic [COEFF_BITS-1:0]      t1_coeff;

  logic [2:0][12:0]           t4_distance;
  logic [25:0]                t6_r2;
  logic                       t6_inside;
  logic [2:0][23:0]           t8_c0;
  logic [2:0][24:0]           t8_c1;
  logic [2:0][21:0]           t8_c2;
  logic [6:0][2:0]            t7_fraction_digit;
  logic [6:0][2:0]            square_digit;
  logic [2:0][23:0]           t11_value;
  logic [2:0][2:0][2:0]       t11_top;
  logic [2:0][23:0]           t14_scaled;
  logic [5:0]                 t14_high;
  logic [2:0][21:0]           t16_force;
  logic                       t17_emit;
  logic [OWNER_BITS-1:0]      t17_owner;
  logic [2:0][FORCE_BITS-1:0] t17_force;
  logic [COUNT_BITS-1:0]      t17_count;
  logic [2:0][FORCE_BITS-1:0] out_force;

  // Chains are stitched by the flow
  assign scan_out = '0;

  pfe_tile_control #(
    .STAGES              (STAGES),
    .INPUT_ENABLE_COPIES (INPUT_ENABLE_COPIES)
  ) u_control (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_ready     (in_ready),
    .input_enable (input_enable),
    .slot_enable  (slot_enable),
    .stage_clk    (stage_clk),
    .queue_empty  (queue_empty),
    .t1_valid     (t1_valid),
    .t16_valid    (t16_valid),
    .t17_emit     (t17_emit),
    .t17_owner    (t17_owner),
    .t17_force    (t17_force),
    .t17_count    (t17_count),
    .out_valid    (out_valid),
    .out_owner    (out_owner),
    .out_force    (out_force),
    .out_count    (out_count),
    .out_ready    (out_ready),
    .idle         (idle)
  );

  assign out_force_x = out_force[0];
  assign out_force_y = out_force[1];
  assign out_force_z = out_force[2];

  pfe_tile_input #(
    .SLOT_BITS     (SLOT_BITS),
    .ENABLE_COPIES (INPUT_ENABLE_COPIES)
  ) u_input (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .enable        (input_enable),
    .stage_clk     (stage_clk[1]),
    .in_valid      (in_valid),
    .in_record     (in_record),
    .in_coeff      (in_coeff),
    .queue_empty   (queue_empty),
    .t1_valid      (t1_valid),
    .t1_position_i (t1_position_i),
    .t1_position_j (t1_position_j),
    .t1_sign_i     (t1_sign_i),
    .t1_sign_j     (t1_sign_j),
    .t1_owner      (t1_owner),
    .t1_restraint  (t1_restraint),
    .t1_slot       (t1_slot),
    .t1_flush      (t1_flush),
    .t1_coeff      (t1_coeff)
  );

  pfe_tile_geometry u_geometry (
    .core_clk      (core_clk),
    .stage_clk     (stage_clk[6:2]),
    .box_x         (box_x),
    .box_y         (box_y),
    .box_z         (box_z),
    .t1_position_i (t1_position_i),
    .t1_position_j (t1_position_j),
    .t4_distance   (t4_distance),
    .t6_r2         (t6_r2),
    .t6_inside     (t6_inside)
  );

  pfe_tile_table u_table (
    .stage_clk         (stage_clk[8:7]),
    .t6_r2             (t6_r2[23:5]),
    .t8_c0             (t8_c0),
    .t8_c1             (t8_c1),
    .t8_c2             (t8_c2),
    .t7_fraction_digit (t7_fraction_digit),
    .square_digit      (square_digit)
  );

  pfe_tile_interp u_interp (
    .stage_clk         (stage_clk[11:8]),
    .t7_fraction_digit (t7_fraction_digit),
    .square_digit      (square_digit),
    .t8_c0             (t8_c0),
    .t8_c1             (t8_c1),
    .t8_c2             (t8_c2),
    .t11_value         (t11_value),
    .t11_top           (t11_top)
  );

  pfe_tile_scale u_scale (
    .stage_clk    (stage_clk[14:2]),
    .t1_coeff     (t1_coeff),
    .t1_restraint (t1_restraint),
    .t1_sign_i    (t1_sign_i),
    .t1_sign_j    (t1_sign_j),
    .t6_r2        (t6_r2),
    .t11_value    (t11_value),
    .t11_top      (t11_top),
    .t14_scaled   (t14_scaled),
    .t14_high     (t14_high)
  );

  pfe_tile_vector u_vector (
    .stage_clk   (stage_clk[16:5]),
    .t4_distance (t4_distance),
    .t14_scaled  (t14_scaled),
    .t14_high    (t14_high),
    .t16_force   (t16_force)
  );

  pfe_tile_slots #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_slots (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .stage_clk       (stage_clk[17:2]),
    .stage_enable    (slot_enable),
    .t16_valid       (t16_valid),
    .t1_owner        (t1_owner),
    .t1_slot         (t1_slot),
    .t1_flush        (t1_flush),
    .t1_restraint    (t1_restraint),
    .t6_inside       (t6_inside),
    .t16_force       (t16_force),
    .t17_emit        (t17_emit),
    .t17_owner       (t17_owner),
    .t17_force       (t17_force),
    .t17_count       (t17_count)
  );

endmodule
