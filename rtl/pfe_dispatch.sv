// Dispatch and issue register

module pfe_dispatch
  import pfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  run,
  input  logic                                  hold,
  input  logic                                  drain_done,

  input  logic [LANES-1:0]                      head_valid,
  input  logic [LANES-1:0][RECORD_BITS-1:0]     head_record,
  output logic [LANES-1:0]                      head_leave,
  input  logic [LANES-1:0]                      tile_ready,

  output logic [LANES-1:0]                      issue_valid,
  output logic [LANES-1:0][RECORD_BITS-1:0]     issue_record,
  output logic [LANES-1:0][3:0]                 issue_bank,
  output logic [COEFF_BANKS-1:0]                bank_read,
  output logic [COEFF_BANKS-1:0][7:0]           bank_address,

  output logic [LANES-1:0]                      step_done,
  output logic [3:0]                            pair_events,
  output logic [3:0]                            flush_events,
  output logic [3:0]                            drop_events,
  output logic [3:0]                            conflict_events
);

  logic [LANES-1:0]                   active;
  logic [LANES-1:0]                   end_head;
  logic [LANES-1:0]                   drop_head;
  logic [LANES-1:0]                   flush_head;
  logic [LANES-1:0]                   pair_request;
  logic [LANES-1:0][3:0]              lane_bank;
  logic [LANES-1:0][7:0]              lane_address;
  logic [COEFF_BANKS-1:0][LANES-1:0]  bank_request;
  logic [COEFF_BANKS-1:0][LANES-1:0]  bank_winner;
  logic [COEFF_BANKS-1:0][LANES-1:0]  bank_share;
  logic [COEFF_BANKS-1:0][7:0]        winner_address;
  logic [COEFF_BANKS-1:0][2:0]        bank_pointer;
  logic [COEFF_BANKS-1:0][2:0]        next_pointer;
  logic [LANES-1:0]                   pair_grant;
  logic [LANES-1:0]                   conflict;
  logic [LANES-1:0]                   issue;
  logic [LANES-1:0]                   issue_clk;

  // Pick the first request at or after the pointer, wrapping around.
  function automatic logic [LANES-1:0] round_robin(
    input logic [LANES-1:0] request,
    input logic [2:0]       pointer
  );
    logic [LANES-1:0] upper;
    logic [LANES-1:0] pool;
    upper = request & (LANES'('1) << pointer);
    pool = (upper != '0) ? upper : request;
    return pool & (~pool + LANES'(1));
  endfunction

  // count set bits of a lane mask
  function automatic logic [3:0] population(input logic [LANES-1:0] mask);
    logic [3:0] total;
    total = '0;
    for (int k = 0; k < LANES; k++) begin
      total = total + 4'(mask[k]);
    end
    return total;
  endfunction

  // classify each head
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [1:0] op;
    logic [3:0] slot;
    logic       slot_bad;
    logic [5:0] type_i;
    logic [5:0] type_j;
    logic [5:0] type_a;
    logic [5:0] type_b;
    logic       restraint;

    assign op = head_record[k][REC_OP +: 2];
    assign slot = head_record[k][REC_SLOT +: 4];
    assign slot_bad = (slot >= 4'(TILE_SLOTS));
    assign type_i = head_record[k][REC_TYPE_I +: 6];
    assign type_j = head_record[k][REC_TYPE_J +: 6];
    assign restraint = head_record[k][REC_RESTRAINT];

    assign active[k] = run && !hold && !step_done[k] && head_valid[k];
    assign end_head[k] = active[k] && (op == OP_END);
    assign drop_head[k] = active[k] && ((op == OP_RESERVED) || (!op[1] && slot_bad));
    assign flush_head[k] = active[k] && (op == OP_FLUSH) && !slot_bad && tile_ready[k];
    assign pair_request[k] = active[k] && (op == OP_PAIR) && !slot_bad && tile_ready[k];

    // order a pair's types, keep a restraint's class as sent
    assign type_a = (!restraint && (type_j < type_i)) ? type_j : type_i;
    assign type_b = (!restraint && (type_j < type_i)) ? type_i : type_j;

    // Hash the type code into bank and address. The bank folds in the CRC-4
    // (x^4 + x + 1) of the address, so a[5:2] can still be recovered.
    assign lane_address[k] = {type_a[1:0], type_b};
    assign lane_bank[k][0] = type_a[2] ^ type_b[0] ^ type_b[3] ^ type_b[4] ^ type_a[0];
    assign lane_bank[k][1] = type_a[3] ^ type_b[0] ^ type_b[1] ^ type_b[3] ^ type_b[5] ^ type_a[0] ^ type_a[1];
    assign lane_bank[k][2] = type_a[4] ^ type_b[1] ^ type_b[2] ^ type_b[4] ^ type_a[0] ^ type_a[1];
    assign lane_bank[k][3] = type_a[5] ^ type_b[2] ^ type_b[3] ^ type_b[5] ^ type_a[1];
  end

  // arbitrate each bank and share the winner's entry
  for (genvar b = 0; b < COEFF_BANKS; b++) begin : g_bank
    for (genvar k = 0; k < LANES; k++) begin : g_request
      assign bank_request[b][k] = pair_request[k] && (lane_bank[k] == 4'(b));
    end

    assign bank_winner[b] = round_robin(bank_request[b], bank_pointer[b]);

    always_comb begin
      winner_address[b] = '0;
      next_pointer[b] = bank_pointer[b];
      for (int k = 0; k < LANES; k++) begin
        if (bank_winner[b][k]) begin
          winner_address[b] = winner_address[b] | lane_address[k];
          next_pointer[b] = 3'(k + 1);
        end
      end
    end

    for (genvar k = 0; k < LANES; k++) begin : g_share
      assign bank_share[b][k] = bank_request[b][k] && (lane_address[k] == winner_address[b]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_pointer[b] <= 3'd0;
        bank_read[b] <= 1'b0;
      end else begin
        bank_pointer[b] <= next_pointer[b];
        bank_read[b] <= (bank_request[b] != '0);
      end
    end

    // The address is loaded every cycle, since the bank ignores it unless read.
    always_ff @(posedge clk) begin
      bank_address[b] <= winner_address[b];
    end
  end

  // grant lanes and count losers
  always_comb begin
    pair_grant = '0;
    for (int b = 0; b < COEFF_BANKS; b++) begin
      pair_grant = pair_grant | bank_share[b];
    end
  end

  assign conflict = pair_request & ~pair_grant;
  assign issue = pair_grant | flush_head;
  assign head_leave = issue | drop_head | end_head;

  // load the issue register
  for (genvar k = 0; k < LANES; k++) begin : g_issue
    pfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue[k]),
      .test_enable (scan_en),
      .gated_clk   (issue_clk[k])
    );

    always_ff @(posedge issue_clk[k]) begin
      issue_record[k] <= head_record[k];
      issue_bank[k] <= lane_bank[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= issue;
    end
  end

  // mark lanes that delivered their end of step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_done <= '0;
    end else if (drain_done) begin
      step_done <= '0;
    end else begin
      step_done <= step_done | end_head;
    end
  end

  // register event counts for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_events <= 4'd0;
      flush_events <= 4'd0;
      drop_events <= 4'd0;
      conflict_events <= 4'd0;
    end else begin
      pair_events <= population(pair_grant);
      flush_events <= population(flush_head);
      drop_events <= population(drop_head);
      conflict_events <= population(conflict);
    end
  end

endmodule
