// Dispatch with head and issue registers

module pfe_dispatch
  import pfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  run,
  input  logic                                  hold,
  input  logic                                  drain_done,

  input  logic [LANES-1:0]                      queue_valid,
  input  logic [LANES-1:0][RECORD_BITS-1:0]     queue_record,
  input  logic [LANES-1:0][RECORD_BITS-1:0]     queue_body,
  output logic [LANES-1:0]                      queue_ready,
  output logic [LANES-1:0]                      queue_select,
  input  logic [LANES-1:0]                      tile_ready,

  output logic [LANES-1:0]                      issue_valid,
  output logic [LANES-1:0][RECORD_BITS-1:0]     issue_record,
  output logic [LANES-1:0][3:0]                 issue_bank,
  output logic [COEFF_BANKS-1:0]                bank_read,
  output logic [COEFF_BANKS-1:0][7:0]           bank_address,

  output logic                                  empty,
  output logic [LANES-1:0]                      step_done,
  output logic [3:0]                            pair_events,
  output logic [3:0]                            flush_events,
  output logic [3:0]                            drop_events,
  output logic [3:0]                            conflict_events
);

  // head record classes
  localparam int PAIR = 0;
  localparam int FLUSH = 1;
  localparam int FINISH = 2;
  localparam int DROP = 3;

  logic [LANES-1:0][3:0]                 arriving_class;
  logic [LANES-1:0][3:0]                 arriving_bank;
  logic [LANES-1:0][COEFF_BANKS-1:0]     arriving_select;
  logic [LANES-1:0][7:0]                 arriving_address;

  logic [LANES-1:0]                      queue_take;
  logic [LANES-1:0]                      full;
  logic [LANES-1:0]                      write_place;
  logic [LANES-1:0]                      read_place;
  logic [LANES-1:0][1:0]                 place_load;
  logic [LANES-1:0]                      finish_taken;
  logic [LANES-1:0]                      finish_arriving;

  logic [LANES-1:0]                      head_valid;
  logic [LANES-1:0][RECORD_BITS-1:0]     head_record;
  logic [LANES-1:0][3:0]                 head_class;
  logic [LANES-1:0][3:0]                 head_bank;
  logic [LANES-1:0][7:0]                 head_address;

  logic [LANES-1:0][COEFF_BANKS-1:0]     head_bank_select;
  logic [LANES-1:0][LANES-1:0]           same_bank;
  logic [LANES-1:0][LANES-1:0]           same_entry;
  logic [COEFF_BANKS-1:0][LANES-1:0]     bank_upper;
  logic [COEFF_BANKS-1:0][LANES-1:0]     bank_request;
  logic [COEFF_BANKS-1:0][LANES-1:0]     bank_win;

  logic                                  go;
  logic [LANES-1:0]                      finish_if;
  logic [LANES-1:0]                      drop_if;
  logic [LANES-1:0]                      flush_if;
  logic [LANES-1:0]                      grant_if;
  logic [LANES-1:0]                      finish;
  logic [LANES-1:0]                      drop;
  logic [LANES-1:0]                      flush;
  logic [LANES-1:0]                      request;
  logic [LANES-1:0]                      win;
  logic [LANES-1:0]                      chosen;
  logic [LANES-1:0]                      grant;
  logic [LANES-1:0]                      conflict;
  logic [LANES-1:0]                      issue;
  logic [LANES-1:0]                      depart;

  // count set bits of a lane mask
  function automatic logic [3:0] population(input logic [LANES-1:0] mask);
    logic [3:0] total;
    total = '0;
    for (int k = 0; k < LANES; k++) begin
      total = total + 4'(mask[k]);
    end
    return total;
  endfunction

  // classify and hash each queue head as it moves up
  for (genvar k = 0; k < LANES; k++) begin : g_hash
    logic [1:0] op;
    logic       slot_bad;
    logic [5:0] type_i;
    logic [5:0] type_j;
    logic [5:0] type_a;
    logic [5:0] type_b;
    logic       swap;

    assign op = queue_record[k][REC_OP +: 2];
    assign slot_bad = ({1'b0, queue_record[k][REC_SLOT +: 4]} >= 5'(TILE_SLOTS));
    assign type_i = queue_record[k][REC_TYPE_I +: 6];
    assign type_j = queue_record[k][REC_TYPE_J +: 6];

    assign arriving_class[k][PAIR] = (op == OP_PAIR) && !slot_bad;
    assign arriving_class[k][FLUSH] = (op == OP_FLUSH) && !slot_bad;
    assign arriving_class[k][FINISH] = (op == OP_END);
    assign arriving_class[k][DROP] = (op == OP_RESERVED) || (!op[1] && slot_bad);

    // order a pair's types, keep a restraint's class as sent
    assign swap = !queue_record[k][REC_RESTRAINT] && (type_j < type_i);
    assign type_a = swap ? type_j : type_i;
    assign type_b = swap ? type_i : type_j;

    // The bank folds in the CRC-4 (x^4 + x + 1) of the address, so a[5:2]
    // can still be recovered from bank and address.
    assign arriving_address[k] = {type_a[1:0], type_b};
    assign arriving_bank[k][0] = type_a[2] ^ type_b[0] ^ type_b[3] ^ type_b[4] ^ type_a[0];
    assign arriving_bank[k][1] = type_a[3] ^ type_b[0] ^ type_b[1] ^ type_b[3] ^ type_b[5] ^ type_a[0] ^ type_a[1];
    assign arriving_bank[k][2] = type_a[4] ^ type_b[1] ^ type_b[2] ^ type_b[4] ^ type_a[0] ^ type_a[1];
    assign arriving_bank[k][3] = type_a[5] ^ type_b[2] ^ type_b[3] ^ type_b[5] ^ type_a[1];

    // decode the bank of a pair, none for other classes
    for (genvar b = 0; b < COEFF_BANKS; b++) begin : g_decode
      assign arriving_select[k][b] = arriving_class[k][PAIR] && (arriving_bank[k] == 4'(b));
    end
  end

  // Take a record into a free head place while dispatch runs, the lane has
  // not ended its step and holds no end of step in a place. These are all
  // registers: with the place that a departure frees in the take, the choice
  // ran on to the lane queues' counts, credits and body gates at the west
  // edge (-244.3 ps after the tree, run 026).
  assign go = run && !hold;
  assign queue_ready = {LANES{go}} & ~step_done & ~finish_taken & ~full;
  assign queue_take = queue_ready & queue_valid;

  // Keep the class, bank and address of each taken record in the place under
  // the lane's write pointer. The record itself is kept in the lane queue,
  // which loads the same place at the same edge (queue_body). A pair's bank is
  // also kept one-hot (bank_select), so that the choice starts without a
  // decoder.
  for (genvar k = 0; k < LANES; k++) begin : g_head
    logic [1:0][3:0]             place_class;
    logic [1:0][3:0]             place_bank;
    logic [1:0][7:0]             place_address;
    logic [1:0][COEFF_BANKS-1:0] place_select;

    for (genvar p = 0; p < 2; p++) begin : g_place
      logic                   place_clk;
      logic [3:0]             class_bits;
      logic [3:0]             bank;
      logic [7:0]             address;
      logic [COEFF_BANKS-1:0] bank_select;

      assign place_load[k][p] = queue_take[k] && (write_place[k] == 1'(p));

      pfe_clock_gate u_gate (
        .clk         (clk),
        .enable      (place_load[k][p]),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        class_bits <= arriving_class[k];
        bank <= arriving_bank[k];
        address <= arriving_address[k];
        bank_select <= arriving_select[k];
      end

      assign place_class[p] = class_bits;
      assign place_bank[p] = bank;
      assign place_address[p] = address;
      assign place_select[p] = bank_select;
    end

    // note an end of step as it is taken
    assign finish_arriving[k] = queue_take[k] && arriving_class[k][FINISH];

    // show the choice the place under the read pointer
    assign head_record[k] = queue_body[k];
    assign head_class[k] = place_class[read_place[k]];
    assign head_bank[k] = place_bank[read_place[k]];
    assign head_address[k] = place_address[read_place[k]];
    assign head_bank_select[k] = place_select[read_place[k]];
  end

  // Count each lane's records in its places, head_valid for the first and
  // full for the second, and move the pointers. An end of step stops the
  // takes from the edge that takes it until it departs, when step_done takes
  // over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      full <= '0;
      write_place <= '0;
      read_place <= '0;
      finish_taken <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (queue_take[k] && !depart[k]) begin
          head_valid[k] <= 1'b1;
          full[k] <= head_valid[k];
        end else if (depart[k] && !queue_take[k]) begin
          head_valid[k] <= full[k];
          full[k] <= 1'b0;
        end
        if (finish_arriving[k]) begin
          finish_taken[k] <= 1'b1;
        end else if (finish[k]) begin
          finish_taken[k] <= 1'b0;
        end
      end
      write_place <= write_place ^ queue_take;
      read_place <= read_place ^ depart;
    end
  end

  assign queue_select = read_place;

  // Compare heads pairwise. These come from registers only, so they settle
  // while the bank choice is still on its way.
  for (genvar k = 0; k < LANES; k++) begin : g_compare
    for (genvar j = 0; j < LANES; j++) begin : g_other
      assign same_bank[k][j] = (head_bank[k] == head_bank[j]);
      assign same_entry[k][j] = same_bank[k][j] && (head_address[k] == head_address[j]);
    end
  end

  // Decide what each head would do if the dispatch runs this cycle, and let
  // the run state through only at the end: it comes from the registers at
  // the east end of the die and would otherwise start every choice. A lane
  // that has ended its step has empty places, so step_done is not needed.
  for (genvar k = 0; k < LANES; k++) begin : g_decide
    assign finish_if[k] = head_valid[k] && head_class[k][FINISH];
    assign drop_if[k] = head_valid[k] && head_class[k][DROP];
    assign flush_if[k] = head_valid[k] && head_class[k][FLUSH] && tile_ready[k];
    assign request[k] = head_valid[k] && head_class[k][PAIR];
  end

  // Choose each bank's first request in every bank at once. Each bank orders
  // the lanes by its own pointer, and the heads enter as one-hot requests, so
  // no head's bank number is decoded or compared, and no bank's pointer is
  // looked up, on the way to the winner. Lane j is ahead of lane k when only
  // j is at or after the pointer, or when both are on the same side and j is
  // lower.
  for (genvar b = 0; b < COEFF_BANKS; b++) begin : g_order
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic blocked;

      assign bank_request[b][k] = head_valid[k] && head_bank_select[k][b];

      always_comb begin
        blocked = 1'b0;
        for (int j = 0; j < LANES; j++) begin
          if (j != k) begin
            blocked = blocked || (bank_request[b][j]
                   && ((bank_upper[b][j] && !bank_upper[b][k])
                   || ((bank_upper[b][j] == bank_upper[b][k]) && (j < k))));
          end
        end
      end

      assign bank_win[b][k] = bank_request[b][k] && !blocked;
    end
  end

  // Choose every head that reads a winner's entry.
  // Heads take part whether or not their tiles are ready, so that a tile's
  // in_ready reaches only its own lane's issue and not every bank's choice;
  // a chosen head whose tile is not ready loses its turn.
  for (genvar k = 0; k < LANES; k++) begin : g_grant
    logic [COEFF_BANKS-1:0] won;

    for (genvar b = 0; b < COEFF_BANKS; b++) begin : g_bank
      assign won[b] = bank_win[b][k];
    end

    assign win[k] = (won != '0);
    assign chosen[k] = request[k] && ((win & same_entry[k]) != '0);
    assign grant_if[k] = chosen[k] && tile_ready[k];
  end

  assign finish = finish_if & {LANES{go}};
  assign drop = drop_if & {LANES{go}};
  assign flush = flush_if & {LANES{go}};
  assign grant = grant_if & {LANES{go}};
  assign conflict = request & tile_ready & ~chosen & {LANES{go}};
  assign issue = grant | flush;
  assign depart = issue | drop | finish;

  // Move each bank's pointer past its winner and load its address. The
  // winner and its address are chosen as if the dispatch ran, and the run
  // state enters only the read strobe and the pointer's enable: in the
  // address's select it reached 128 registers through its whole fanout
  // (-187.2 ps after the tree, run 026).
  // A bank with any request has exactly one winner, so the strobe and the
  // pointer's enable are taken from the requests. The winner lies below lane
  // j when a request at or after the pointer lies below j, or when there is
  // none and any request lies below j, so the pointer is also taken from the
  // requests and not from the winner (-125.7 ps after the tree, run 027).
  for (genvar b = 0; b < COEFF_BANKS; b++) begin : g_bank
    logic             wanted;
    logic [LANES-1:0] upper_request;
    logic [LANES-1:0] upper_below;
    logic [LANES-1:0] any_below;
    logic [LANES-1:0] next_upper;
    logic [7:0]       address;

    assign wanted = (bank_request[b] != '0);
    assign upper_request = bank_request[b] & bank_upper[b];

    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        upper_below[j] = 1'b0;
        any_below[j] = 1'b0;
        for (int k = 0; k < j; k++) begin
          upper_below[j] = upper_below[j] | upper_request[k];
          any_below[j] = any_below[j] | bank_request[b][k];
        end
      end
    end

    assign next_upper = upper_below | (any_below & {LANES{upper_request == '0}});

    // select the winner's address
    always_comb begin
      address = '0;
      for (int k = 0; k < LANES; k++) begin
        address = address | (head_address[k] & {8{bank_win[b][k]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_upper[b] <= '1;
        bank_read[b] <= 1'b0;
      end else begin
        if (go && wanted) begin
          bank_upper[b] <= next_upper;
        end
        bank_read[b] <= go && wanted;
      end
    end

    // The address loads every cycle, since the bank ignores it unless read.
    always_ff @(posedge clk) begin
      bank_address[b] <= address;
    end
  end

  // Load the issue register at every edge
  // The gather's read stage takes it only at the edge after an issue, so it
  // needs no enable. With a clock gate enabled by the issue, which the whole
  // choice decides, the gate's copies stood up to 300 um east along the band
  // with the records, and the enable missed by up to 250 ps after the tree
  // (run 025).
  for (genvar k = 0; k < LANES; k++) begin : g_issue
    logic [RECORD_BITS-1:0] record;
    logic [3:0]             bank;

    // The mask keeps the fields that the lane queue has already cleared
    // constant here too, so that synthesis drops their registers.
    always_ff @(posedge clk) begin
      record <= head_record[k] & TILE_FIELDS;
      bank <= head_bank[k];
    end

    assign issue_record[k] = record;
    assign issue_bank[k] = bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= issue;
    end
  end

  // Records waiting in the head places are not in flight.
  assign empty = (issue_valid == '0);

  // mark lanes that delivered their end of step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_done <= '0;
    end else if (drain_done) begin
      step_done <= '0;
    end else begin
      step_done <= step_done | finish;
    end
  end

  // Register each lane's events, then count them a cycle later: the ready
  // lines come from tiles across the die and leave no time for the count.
  logic [LANES-1:0] pair_lanes;
  logic [LANES-1:0] flush_lanes;
  logic [LANES-1:0] drop_lanes;
  logic [LANES-1:0] conflict_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_lanes <= '0;
      flush_lanes <= '0;
      drop_lanes <= '0;
      conflict_lanes <= '0;
      pair_events <= 4'd0;
      flush_events <= 4'd0;
      drop_events <= 4'd0;
      conflict_events <= 4'd0;
    end else begin
      pair_lanes <= grant;
      flush_lanes <= flush;
      drop_lanes <= drop;
      conflict_lanes <= conflict;
      pair_events <= population(pair_lanes);
      flush_events <= population(flush_lanes);
      drop_events <= population(drop_lanes);
      conflict_events <= population(conflict_lanes);
    end
  end

endmodule
