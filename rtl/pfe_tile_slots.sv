// Tile resident slots and output record

module pfe_tile_slots
  import pfe_pkg::*;
#(
  parameter int SLOTS = TILE_SLOTS,
  parameter int SLOT_BITS = 3
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic [17:2]                   stage_clk,
  input  logic                          stage_enable,
  input  logic                          t15_valid,

  input  logic [OWNER_BITS-1:0]         t1_owner,
  input  logic [SLOT_BITS-1:0]          t1_slot,
  input  logic                          t1_flush,
  input  logic                          t1_restraint,
  input  logic                          t6_inside,
  input  logic [2:0][21:0]              t15_force,

  output logic                          t16_emit,
  output logic [OWNER_BITS-1:0]         t17_owner,
  output logic [2:0][FORCE_BITS-1:0]    t17_force,
  output logic [COUNT_BITS-1:0]         t17_count
);

  localparam int TAG_BITS = OWNER_BITS + SLOT_BITS + 1;
  localparam int HALF_BITS = 3 * FORCE_BITS / 2;

  logic [OWNER_BITS-1:0]              owner;
  logic [SLOT_BITS-1:0]               slot;
  logic                               flush;
  logic                               restraint;
  logic                               contributes;
  logic [1:0][SLOTS-1:0]              t15_select;
  logic [OWNER_BITS-1:0]              t15_owner;
  logic                               t15_flush;
  logic                               t15_contributes;
  logic [SLOTS-1:0][2:0][FORCE_BITS-1:0] slot_force;
  logic [SLOTS-1:0][COUNT_BITS-1:0]   slot_count;
  logic [2:0][FORCE_BITS-1:0]         read_force;
  logic [COUNT_BITS-1:0]              read_count;
  logic [2:0][FORCE_BITS-1:0]         sum_force;
  logic [COUNT_BITS-1:0]              sum_count;
  logic                               t16_flush;
  logic [OWNER_BITS-1:0]              t16_owner;
  logic [2:0][FORCE_BITS-1:0]         t16_force;
  logic [COUNT_BITS-1:0]              t16_count;

  // Carry owner, slot and operation to the slot stage
  for (genvar stage = 2; stage <= 14; stage++) begin : g_tag
    logic [TAG_BITS-1:0] value;
    if (stage == 2) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= {t1_owner, t1_slot, t1_flush};
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= g_tag[stage - 1].value;
      end
    end
  end

  assign {owner, slot, flush} = g_tag[14].value;

  // Carry the restraint flag to the cutoff, then whether the record contributes
  for (genvar stage = 2; stage <= 6; stage++) begin : g_restraint
    logic value;
    if (stage == 2) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= t1_restraint;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= g_restraint[stage - 1].value;
      end
    end
  end

  assign restraint = g_restraint[6].value;

  for (genvar stage = 7; stage <= 14; stage++) begin : g_contributes
    logic value;
    if (stage == 7) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= restraint | t6_inside;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= g_contributes[stage - 1].value;
      end
    end
  end

  assign contributes = g_contributes[14].value;

  // Decode the slot ahead of the read, in two copies that synthesis must keep
  // Each select bit gates 106 read bits, so copy 0 selects force bits 47:0 and
  // the count, and copy 1 force bits 95:48 and the slot write.
  for (genvar copy = 0; copy < 2; copy++) begin : g_select_copy
    (* keep *)
    always_ff @(posedge stage_clk[15]) begin
      for (int index = 0; index < SLOTS; index++) begin
        t15_select[copy][index] <= slot == SLOT_BITS'(index);
      end
    end
  end

  always_ff @(posedge stage_clk[15]) begin
    t15_owner <= owner;
    t15_flush <= flush;
    t15_contributes <= contributes;
  end

  // Read the selected slot
  always_comb begin
    read_force = '0;
    read_count = '0;
    for (int index = 0; index < SLOTS; index++) begin
      read_force = read_force | (slot_force[index] & {{HALF_BITS{t15_select[1][index]}}, {HALF_BITS{t15_select[0][index]}}});
      read_count = read_count | (slot_count[index] & {COUNT_BITS{t15_select[0][index]}});
    end
  end

  // Add the force on bead i
  for (genvar axis = 0; axis < 3; axis++) begin : g_sum
    assign sum_force[axis] = read_force[axis] + FORCE_BITS'(signed'(t15_force[axis]));
  end

  assign sum_count = read_count + 1'b1;

  // Accumulate or clear the selected slot
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic write;
    assign write = stage_enable & t15_valid & t15_select[1][index] & (t15_flush | t15_contributes);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slot_force[index] <= '0;
        slot_count[index] <= '0;
      end else if (write) begin
        slot_force[index] <= t15_flush ? '0 : sum_force;
        slot_count[index] <= t15_flush ? '0 : sum_count;
      end
    end
  end

  // Take the slot sums for a flush or the force for a pair
  always_ff @(posedge stage_clk[16]) begin
    t16_emit <= t15_flush ? read_count != '0 : t15_contributes;
    t16_flush <= t15_flush;
    t16_owner <= t15_owner;
    for (int axis = 0; axis < 3; axis++) begin
      t16_force[axis] <= t15_flush ? read_force[axis] : FORCE_BITS'(signed'(t15_force[axis]));
    end
    t16_count <= t15_flush ? read_count : COUNT_BITS'(1);
  end

  // Send minus the force to bead j
  always_ff @(posedge stage_clk[17]) begin
    t17_owner <= t16_owner;
    for (int axis = 0; axis < 3; axis++) begin
      t17_force[axis] <= t16_flush ? t16_force[axis] : -t16_force[axis];
    end
    t17_count <= t16_count;
  end

endmodule
