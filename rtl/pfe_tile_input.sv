// Tile input skid queue and T1 register

module pfe_tile_input
  import pfe_pkg::*;
#(
  parameter int SLOT_BITS = 3,
  parameter int ENABLE_COPIES = 5
) (
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic [ENABLE_COPIES-1:0]     enable,
  input  logic                         stage_clk,

  input  logic                         in_valid,
  input  logic [RECORD_BITS-1:0]       in_record,
  input  logic [COEFF_BITS-1:0]        in_coeff,

  output logic                         queue_empty,
  output logic                         t1_valid,
  output logic [2:0][15:0]             t1_position_i,
  output logic [2:0][15:0]             t1_position_j,
  output logic                         t1_sign_i,
  output logic                         t1_sign_j,
  output logic [OWNER_BITS-1:0]        t1_owner,
  output logic                         t1_restraint,
  output logic [SLOT_BITS-1:0]         t1_slot,
  output logic                         t1_flush,
  output logic [COEFF_BITS-1:0]        t1_coeff
);

  localparam int PAYLOAD_BITS = 96 + 2 + OWNER_BITS + 1 + SLOT_BITS + 1 + COEFF_BITS;
  localparam int SLICE_BITS = (PAYLOAD_BITS + ENABLE_COPIES - 1) / ENABLE_COPIES;

  logic [PAYLOAD_BITS-1:0] arrival;
  logic [PAYLOAD_BITS-1:0] head;
  logic [PAYLOAD_BITS-1:0] tail;
  logic [PAYLOAD_BITS-1:0] t1_payload;
  logic                    head_valid;
  logic                    tail_valid;

  // Keep the fields the tile uses
  assign arrival = {
    in_coeff,
    in_record[REC_OP],
    in_record[REC_SLOT +: SLOT_BITS],
    in_record[REC_RESTRAINT],
    in_record[REC_OWNER +: OWNER_BITS],
    in_record[REC_SIGN_J],
    in_record[REC_SIGN_I],
    in_record[REC_ZJ +: 16],
    in_record[REC_YJ +: 16],
    in_record[REC_XJ +: 16],
    in_record[REC_ZI +: 16],
    in_record[REC_YI +: 16],
    in_record[REC_XI +: 16]
  };

  // Queue arrivals while stopped or behind queued records
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= enable[0] ? tail_valid | (head_valid & in_valid) : head_valid | in_valid;
      tail_valid <= enable[0] ? tail_valid & in_valid : tail_valid | (head_valid & in_valid);
    end
  end

  // Load each slice of the queue under its own copy of the enable.
  // One enable would reach about 290 gates, two for every queue bit.
  for (genvar copy = 0; copy < ENABLE_COPIES; copy++) begin : g_slice
    localparam int LOW = copy * SLICE_BITS;
    localparam int HIGH = (LOW + SLICE_BITS < PAYLOAD_BITS ? LOW + SLICE_BITS : PAYLOAD_BITS) - 1;

    logic head_load;
    logic tail_load;
    logic head_from_tail;

    assign head_from_tail = enable[copy] & tail_valid;
    assign head_load = head_from_tail | (in_valid & (enable[copy] ? head_valid & ~tail_valid : ~head_valid));
    assign tail_load = in_valid & (enable[copy] ? tail_valid : head_valid);

    always_ff @(posedge core_clk) begin
      if (head_load) begin
        head[HIGH:LOW] <= head_from_tail ? tail[HIGH:LOW] : arrival[HIGH:LOW];
      end
      if (tail_load) begin
        tail[HIGH:LOW] <= arrival[HIGH:LOW];
      end
    end
  end

  assign queue_empty = ~head_valid;

  // Take the queue head ahead of a new arrival
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else if (enable[0]) begin
      t1_valid <= head_valid | in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    t1_payload <= head_valid ? head : arrival;
  end

  assign {
    t1_coeff,
    t1_flush,
    t1_slot,
    t1_restraint,
    t1_owner,
    t1_sign_j,
    t1_sign_i,
    t1_position_j,
    t1_position_i
  } = t1_payload;

endmodule
