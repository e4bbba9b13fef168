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
  input  logic                          t16_valid,

  input  logic [OWNER_BITS-1:0]         t1_owner,
  input  logic [SLOT_BITS-1:0]          t1_slot,
  input  logic                          t1_flush,
  input  logic                          t1_restraint,
  input  logic                          t6_inside,
  input  logic [2:0][21:0]              t16_force,

  output logic                          t17_emit,
  output logic [OWNER_BITS-1:0]         t17_owner,
  output logic [2:0][FORCE_BITS-1:0]    t17_force,
  output logic [COUNT_BITS-1:0]         t17_count
);

  localparam int TAG_BITS = OWNER_BITS + SLOT_BITS + 1;
  localparam int SELECT_COPIES = 4;
  localparam int READ_BITS = 3 * FORCE_BITS + COUNT_BITS;

  logic [OWNER_BITS-1:0]              owner;
  logic [SLOT_BITS-1:0]               slot;
  logic                               flush;
  logic                               restraint;
  logic                               contributes;
  logic [SELECT_COPIES-1:0][SLOTS-1:0] t16_select;
  logic [OWNER_BITS-1:0]              t16_owner;
  logic                               t16_flush;
  logic                               t16_contributes;
  logic [SLOTS-1:0][3*FORCE_BITS-1:0] force_mask;
  logic [SLOTS-1:0][COUNT_BITS-1:0]   count_mask;
  logic [SLOTS-1:0][2:0][FORCE_BITS-1:0] slot_force;
  logic [SLOTS-1:0][COUNT_BITS-1:0]   slot_count;
  logic [2:0][FORCE_BITS-1:0]         read_force;
  logic [COUNT_BITS-1:0]              read_count;
  logic [2:0][FORCE_BITS-1:0]         sum_force;
  logic [COUNT_BITS-1:0]              sum_count;
  logic                               t17_flush;
  logic [2:0][FORCE_BITS-1:0]         t17_value;

  // Carry owner, slot and operation to the slot stage
  for (genvar stage = 2; stage <= 15; stage++) begin : g_tag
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

  assign {owner, slot, flush} = g_tag[15].value;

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

  for (genvar stage = 7; stage <= 15; stage++) begin : g_contributes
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

  assign contributes = g_contributes[15].value;

  // Decode the slot ahead of the read, in copies that synthesis must keep
  // Each select bit gates 106 read bits and the slot write, so every copy
  // selects its own quarter of the read.
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select_copy
    (* keep *)
    always_ff @(posedge stage_clk[16]) begin
      for (int index = 0; index < SLOTS; index++) begin
        t16_select[copy][index] <= slot == SLOT_BITS'(index);
      end
    end
  end

  always_ff @(posedge stage_clk[16]) begin
    t16_owner <= owner;
    t16_flush <= flush;
    t16_contributes <= contributes;
  end

  // Read the selected slot, each select copy gating its own quarter of the read bits
  for (genvar index = 0; index < SLOTS; index++) begin : g_mask
    for (genvar position = 0; position < READ_BITS; position++) begin : g_bit
      if (position < 3 * FORCE_BITS) begin : g_force
        assign force_mask[index][position] = t16_select[position * SELECT_COPIES / READ_BITS][index];
      end else begin : g_count
        assign count_mask[index][position - 3 * FORCE_BITS] = t16_select[position * SELECT_COPIES / READ_BITS][index];
      end
    end
  end

  always_comb begin
    read_force = '0;
    read_count = '0;
    for (int index = 0; index < SLOTS; index++) begin
      read_force = read_force | (slot_force[index] & force_mask[index]);
      read_count = read_count | (slot_count[index] & count_mask[index]);
    end
  end

  // Add the force on bead i
  for (genvar axis = 0; axis < 3; axis++) begin : g_sum
    assign sum_force[axis] = read_force[axis] + FORCE_BITS'(signed'(t16_force[axis]));
  end

  assign sum_count = read_count + 1'b1;

  // Accumulate or clear the selected slot
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic write;
    assign write = stage_enable & t16_valid & t16_select[SELECT_COPIES - 1][index] & (t16_flush | t16_contributes);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slot_force[index] <= '0;
        slot_count[index] <= '0;
      end else if (write) begin
        slot_force[index] <= t16_flush ? '0 : sum_force;
        slot_count[index] <= t16_flush ? '0 : sum_count;
      end
    end
  end

  // Take the slot sums for a flush or the force for a pair
  assign t17_emit = t16_flush ? read_count != '0 : t16_contributes;

  always_ff @(posedge stage_clk[17]) begin
    t17_flush <= t16_flush;
    t17_owner <= t16_owner;
    for (int axis = 0; axis < 3; axis++) begin
      t17_value[axis] <= t16_flush ? read_force[axis] : FORCE_BITS'(signed'(t16_force[axis]));
    end
    t17_count <= t16_flush ? read_count : COUNT_BITS'(1);
  end

  // Send minus the force to bead j
  for (genvar axis = 0; axis < 3; axis++) begin : g_record
    assign t17_force[axis] = t17_flush ? t17_value[axis] : -t17_value[axis];
  end

endmodule
