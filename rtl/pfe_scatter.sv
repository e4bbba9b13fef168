// Scatter crossbar to the owner banks

module pfe_scatter
  import pfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [TILES-1:0]                      tile_valid,
  input  logic [TILES-1:0][OWNER_BITS-1:0]      tile_owner,
  input  logic [TILES-1:0][FORCE_BITS-1:0]      tile_force_x,
  input  logic [TILES-1:0][FORCE_BITS-1:0]      tile_force_y,
  input  logic [TILES-1:0][FORCE_BITS-1:0]      tile_force_z,
  input  logic [TILES-1:0][COUNT_BITS-1:0]      tile_count,
  output logic [TILES-1:0]                      tile_ready,

  output logic [OWNER_BANKS-1:0]                bank_valid,
  output logic [OWNER_BANKS-1:0][6:0]           bank_row,
  output logic [OWNER_BANKS-1:0][FORCE_BITS-1:0] bank_force_x,
  output logic [OWNER_BANKS-1:0][FORCE_BITS-1:0] bank_force_y,
  output logic [OWNER_BANKS-1:0][FORCE_BITS-1:0] bank_force_z,
  output logic [OWNER_BANKS-1:0][COUNT_BITS-1:0] bank_count,

  output logic                                  stall,
  output logic                                  empty
);

  // record layout: count, force z, force y, force x, owner
  localparam int WIDTH = COUNT_BITS + 3 * FORCE_BITS + OWNER_BITS;

  logic [TILES-1:0][WIDTH-1:0]            arrival;
  logic [TILES-1:0]                       fire;
  logic [TILES-1:0]                       entry_valid;
  logic [TILES-1:0]                       entry_kept;
  logic [TILES-1:0][WIDTH-1:0]            entry;
  logic [TILES-1:0][2:0]                  entry_bank;
  logic [TILES-1:0]                       entry_clk;
  logic [TILES-1:0][1:0]                  held_valid;
  logic [TILES-1:0][1:0][OWNER_BANKS-1:0] held_bank;
  logic [TILES-1:0][1:0][WIDTH-1:0]       held;
  logic [TILES-1:0][2:0]                  offer_valid;
  logic [TILES-1:0][2:0][OWNER_BANKS-1:0] offer_bank;
  logic [TILES-1:0]                       payload_fire;
  logic [TILES-1:0][1:0]                  payload_load;
  logic [TILES-1:0]                       payload_select;
  logic [TILES-1:0][2:0]                  payload_send;
  logic [TILES-1:0][WIDTH-1:0]            payload_entry;
  logic [TILES-1:0]                       payload_entry_clk;
  logic [OWNER_BANKS-1:0][TILES-1:0]      request;
  logic [OWNER_BANKS-1:0][TILES-1:0]      grant;
  logic [TILES-1:0][OWNER_BANKS-1:0]      leading;
  logic [TILES-1:0][2:0]                  send;
  logic [TILES-1:0][WIDTH-1:0]            sent;
  logic [OWNER_BANKS-1:0][TILES-1:0]      accept;
  logic [TILES-1:0][WIDTH-1:0]            sent_record;
  logic [OWNER_BANKS-1:0][TILES-1:0]      delivered;
  logic [OWNER_BANKS-1:0][TILES-1:0]      bank_source;
  logic [OWNER_BANKS-1:0][TILES-1:0]      bank_pointer;
  logic [OWNER_BANKS-1:0][TILES-1:0]      next_pointer;
  logic [OWNER_BANKS-1:0][WIDTH-1:0]      bank_record;
  logic [TILES-1:0][1:0]                  load;
  logic [TILES-1:0][1:0]                  load_clk;

  // Register each tile's record at the scatter's entry, so that the tile's
  // output and the wire to the scatter take a cycle of their own. The entry
  // is the newest of three places: a record that loses its bank stays there
  // until the next record enters, and then moves to the buffer.
  // The choice reads only each place's valid bit and owner bank. The records
  // follow a cycle behind in payload registers, whose clock gates and selects
  // are registered copies of the choice's controls: with the whole choice in
  // a place gate's enable, the enable missed by 324 ps after the tree (run 026).
  // The payloads keep the whole record, and synthesis removes their bank bits,
  // which nothing reads.
  for (genvar t = 0; t < TILES; t++) begin : g_entry
    assign arrival[t] = {tile_count[t], tile_force_z[t], tile_force_y[t], tile_force_x[t], tile_owner[t]};
    assign fire[t] = tile_valid[t] && tile_ready[t];

    pfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (fire[t]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[t])
    );

    always_ff @(posedge entry_clk[t]) begin
      entry[t] <= arrival[t];
      entry_bank[t] <= tile_owner[t][2:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[t] <= 1'b0;
        payload_fire[t] <= 1'b0;
      end else begin
        entry_valid[t] <= fire[t] || entry_kept[t];
        payload_fire[t] <= fire[t];
      end
    end

    // copy the entry a cycle later
    pfe_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (payload_fire[t]),
      .test_enable (scan_en),
      .gated_clk   (payload_entry_clk[t])
    );

    always_ff @(posedge payload_entry_clk[t]) begin
      payload_entry[t] <= entry[t];
    end
  end

  // Offer the held records and the entry, oldest first. The held places
  // keep their owner banks one-hot, so that a request, a win and an accept
  // are each an AND-OR. The entry keeps three bits, to leave the tile's
  // wire into the entry register without a decoder.
  for (genvar t = 0; t < TILES; t++) begin : g_offer
    assign offer_valid[t] = {entry_valid[t], held_valid[t]};
    assign offer_bank[t] = {OWNER_BANKS'(1) << entry_bank[t], held_bank[t]};

    for (genvar b = 0; b < OWNER_BANKS; b++) begin : g_request
      assign request[b][t] = (offer_valid[t][0] && offer_bank[t][0][b])
                          || (offer_valid[t][1] && offer_bank[t][1][b])
                          || (offer_valid[t][2] && offer_bank[t][2][b]);
    end
  end

  // Grant one tile per bank by round robin. The pointer is held as a mask
  // of the tiles at or after it, and a tile leads when no tile ahead of
  // it requests: inside the mask, the masked tiles below it, and outside
  // the mask, every masked tile and every tile below it.
  for (genvar b = 0; b < OWNER_BANKS; b++) begin : g_grant
    logic [TILES-1:0] upper;

    assign upper = request[b] & bank_pointer[b];

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      logic ahead_inside;
      logic ahead_outside;

      if (t == 0) begin : g_first
        assign ahead_inside = 1'b0;
        assign ahead_outside = (upper[TILES-1:1] != '0);
      end else if (t == TILES - 1) begin : g_last
        assign ahead_inside = (upper[t-1:0] != '0);
        assign ahead_outside = (request[b][t-1:0] != '0);
      end else begin : g_middle
        assign ahead_inside = (upper[t-1:0] != '0);
        assign ahead_outside = (request[b][t-1:0] != '0) || (upper[TILES-1:t+1] != '0);
      end

      assign leading[t][b] = !(bank_pointer[b][t] ? ahead_inside : ahead_outside);
      assign grant[b][t] = request[b][t] && leading[t][b];
    end
  end

  // Accept the oldest granted record of each tile. A valid place requests
  // its own bank, so it wins when its tile leads there.
  for (genvar t = 0; t < TILES; t++) begin : g_accept
    logic [2:0] wins;

    for (genvar j = 0; j < 3; j++) begin : g_win
      assign wins[j] = offer_valid[t][j] && ((leading[t] & offer_bank[t][j]) != '0);
    end

    assign send[t][0] = wins[0];
    assign send[t][1] = wins[1] && !wins[0];
    assign send[t][2] = wins[2] && !wins[1] && !wins[0];

    // name the accept by the sent place's bank, which granted it
    for (genvar b = 0; b < OWNER_BANKS; b++) begin : g_confirm
      assign accept[b][t] = (send[t][0] && offer_bank[t][0][b])
                         || (send[t][1] && offer_bank[t][1][b])
                         || (send[t][2] && offer_bank[t][2][b]);
    end
  end

  // Register each bank's choice, and each tile's accepted record a cycle
  // later, before they cross to the banks. The choice crosses the die twice
  // and the record once more, which one cycle could not hold (run 014).
  // The record is selected from the payloads by the registered send, since
  // the same-cycle select missed by 167 ps after the tree (run 026). It loads
  // at every edge without a clock gate, because a bank takes it only with
  // its delayed choice (bank_source).
  for (genvar t = 0; t < TILES; t++) begin : g_sent
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        payload_send[t] <= 3'b000;
      end else begin
        payload_send[t] <= send[t];
      end
    end

    assign sent[t] = (held[t][0] & {WIDTH{payload_send[t][0]}})
                   | (held[t][1] & {WIDTH{payload_send[t][1]}})
                   | (payload_entry[t] & {WIDTH{payload_send[t][2]}});

    always_ff @(posedge clk) begin
      sent_record[t] <= sent[t];
    end
  end

  // delay each bank's choice to meet its record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= '0;
      bank_source <= '0;
    end else begin
      delivered <= accept;
      bank_source <= delivered;
    end
  end

  // route accepted records to the banks
  for (genvar b = 0; b < OWNER_BANKS; b++) begin : g_route
    logic [TILES-1:0] after_grant;

    always_comb begin
      bank_record[b] = '0;
      for (int t = 0; t < TILES; t++) begin
        bank_record[b] = bank_record[b] | (sent_record[t] & {WIDTH{bank_source[b][t]}});
      end
    end

    assign bank_valid[b] = (bank_source[b] != '0);
    assign bank_row[b] = bank_record[b][OWNER_BITS-1:3];
    assign bank_force_x[b] = bank_record[b][OWNER_BITS +: FORCE_BITS];
    assign bank_force_y[b] = bank_record[b][OWNER_BITS + FORCE_BITS +: FORCE_BITS];
    assign bank_force_z[b] = bank_record[b][OWNER_BITS + 2 * FORCE_BITS +: FORCE_BITS];
    assign bank_count[b] = bank_record[b][OWNER_BITS + 3 * FORCE_BITS +: COUNT_BITS];

    // Move the pointer past an accepted tile. The mask after the granted
    // tile is formed beside the accept, which only chooses it, because an
    // accepted tile is always the granted one.
    for (genvar i = 0; i < TILES; i++) begin : g_after
      if (i == 0) begin : g_first
        assign after_grant[i] = grant[b][TILES-1];
      end else begin : g_rest
        assign after_grant[i] = grant[b][TILES-1] || (grant[b][i-1:0] != '0);
      end
    end

    assign next_pointer[b] = (accept[b] != '0) ? after_grant : bank_pointer[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_pointer[b] <= '1;
      end else begin
        bank_pointer[b] <= next_pointer[b];
      end
    end
  end

  // keep what was not sent, oldest in place 0
  for (genvar t = 0; t < TILES; t++) begin : g_buffer
    logic [2:0] keep;
    logic       move;
    logic [1:0] next_valid;
    logic       first_from_second;
    logic       first_from_entry;
    logic       second_from_entry;
    logic       sent_any;
    logic       places_full;
    logic       places_two;

    assign keep = offer_valid[t] & ~send[t];
    assign entry_kept[t] = keep[2];

    // A kept entry record moves to the buffer only when the next record
    // enters. The ready register admits a record only when the kept records
    // and the record entering in that cycle number at most two, so three
    // records are never kept while one enters.
    assign move = keep[2] && fire[t];
    assign first_from_second = !keep[0] && keep[1];
    assign first_from_entry = !keep[0] && !keep[1] && move;
    assign second_from_entry = move && (keep[0] || keep[1]);

    assign next_valid[0] = keep[0] || keep[1] || move;
    assign next_valid[1] = (keep[0] && keep[1]) || second_from_entry;

    assign load[t][0] = first_from_second || first_from_entry;
    assign load[t][1] = second_from_entry;

    // load each place's owner bank
    always_ff @(posedge clk) begin
      if (load[t][0]) begin
        held_bank[t][0] <= held_valid[t][1] ? held_bank[t][1] : offer_bank[t][2];
      end
      if (load[t][1]) begin
        held_bank[t][1] <= offer_bank[t][2];
      end
    end

    // register the payload's enables and select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        payload_load[t] <= 2'b00;
      end else begin
        payload_load[t] <= load[t];
      end
    end

    always_ff @(posedge clk) begin
      payload_select[t] <= held_valid[t][1];
    end

    for (genvar j = 0; j < 2; j++) begin : g_place
      pfe_clock_gate u_gate (
        .clk         (clk),
        .enable      (payload_load[t][j]),
        .test_enable (scan_en),
        .gated_clk   (load_clk[t][j])
      );
    end

    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;

    // Each payload holds at cycle c + 1 what its place held at cycle c. Its
    // enable and select are those of cycle c - 1, and its sources hold place
    // 1 and the entry of cycle c - 1, so at each edge it takes what its place
    // took at the edge before. Place 0 loads from place 1 exactly when place
    // 1 holds a record, so a valid bit chooses and not the grant.
    always_ff @(posedge load_clk[t][0]) begin
      first <= payload_select[t] ? second : payload_entry[t];
    end

    always_ff @(posedge load_clk[t][1]) begin
      second <= payload_entry[t];
    end

    assign held[t][0] = first;
    assign held[t][1] = second;

    // Register ready from the records kept after this cycle's choice and
    // the record entering at this edge: at most two of the three places.
    // A tile sends at most one record, so the kept records are counted from
    // the valid places before the choice and whether any was sent.
    assign sent_any = (send[t] != 3'b000);
    assign places_full = (offer_valid[t] == 3'b111);
    assign places_two = (offer_valid[t] == 3'b011) || (offer_valid[t] == 3'b101)
                     || (offer_valid[t] == 3'b110);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[t] <= 2'b00;
        tile_ready[t] <= 1'b1;
      end else begin
        held_valid[t] <= next_valid;
        tile_ready[t] <= fire[t] ? !(places_full || (places_two && !sent_any))
                                 : !(places_full && !sent_any);
      end
    end
  end

  // Register the stall and count it a cycle later: the tiles' valid lines
  // cross the die, and their OR then reached the register block's counter
  // after the whole cycle (-178.5 ps after the tree, run 026).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= ((tile_valid & ~tile_ready) != '0);
    end
  end

  // empty once no record is held or on its way to a bank
  always_comb begin
    empty = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      empty = empty && (held_valid[t] == 2'b00) && !entry_valid[t];
    end
    empty = empty && (delivered == '0) && (bank_source == '0);
  end

endmodule
