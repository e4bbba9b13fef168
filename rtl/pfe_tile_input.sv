// Tile input skid queue and T1 register

module pfe_tile_input
  import pfe_pkg::*;
#(
  parameter int SLOT_BITS = 3
) (
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         enable,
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

  logic [PAYLOAD_BITS-1:0] arrival;
  logic [PAYLOAD_BITS-1:0] head;
  logic [PAYLOAD_BITS-1:0] tail;
  logic [PAYLOAD_BITS-1:0] t1_payload;
  logic                    head_valid;
  logic                    tail_valid;
  logic                    head_load;
  logic                    tail_load;
  logic                    head_from_tail;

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
  assign head_from_tail = enable & tail_valid;
  assign head_load = head_from_tail | (in_valid & (enable ? head_valid & ~tail_valid : ~head_valid));
  assign tail_load = in_valid & (enable ? tail_valid : head_valid);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= enable ? tail_valid | (head_valid & in_valid) : head_valid | in_valid;
      tail_valid <= enable ? tail_valid & in_valid : tail_valid | (head_valid & in_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head <= head_from_tail ? tail : arrival;
    end
    if (tail_load) begin
      tail <= arrival;
    end
  end

  assign queue_empty = ~head_valid;

  // Take the queue head ahead of a new arrival
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else if (enable) begin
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
