// Coefficient gather

module pfe_gather
  import pfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [LANES-1:0]                      issue_valid,
  input  logic [LANES-1:0][RECORD_BITS-1:0]     issue_record,
  input  logic [LANES-1:0][3:0]                 issue_bank,
  input  logic [COEFF_BANKS-1:0]                bank_read,
  input  logic [COEFF_BANKS-1:0][7:0]           bank_address,

  input  logic                                  coeff_write,
  input  logic [3:0]                            coeff_write_bank,
  input  logic [7:0]                            coeff_write_address,
  input  logic [COEFF_BITS-1:0]                 coeff_write_data,

  output logic [LANES-1:0]                      tile_valid,
  output logic [LANES-1:0][RECORD_BITS-1:0]     tile_record,
  output logic [LANES-1:0][COEFF_BITS-1:0]      tile_coeff,
  output logic                                  empty
);

  localparam int PAIRS = COEFF_BANKS / 2;

  // Tap pair of each lane
  // A lane's word leaves the row at the pair whose logic column is nearest its
  // tile's in_coeff pins. The tile's abstract puts them 82.1 to 94.6 um from its
  // west edge, so tile column c takes its word at x = 117.4 + 103.68c um, and
  // pair p's column is at 129.7 + 29.81p um: columns 0 to 3 tap pairs 0, 3, 7, 7.
  localparam logic [3*LANES-1:0] TAP = {3'd7, 3'd7, 3'd3, 3'd0, 3'd7, 3'd7, 3'd3, 3'd0};

  logic [COEFF_BANKS-1:0][COEFF_BITS-1:0]     bank_data;
  logic [LANES-1:0]                           read_clk;
  logic [PAIRS+1:0][LANES-1:0][COEFF_BITS-1:0] chain_word;
  logic [PAIRS-1:0][1:0]                      pair_write;
  logic [PAIRS-1:0][7:0]                      pair_address;
  logic [PAIRS-1:0][COEFF_BITS-1:0]           pair_data;

  // Register each ring write beside its pair
  // The write's bank decode chooses the address in front of each SRAM, and
  // from the registers at the east end it missed by 314 ps after the tree
  // (run 025). The write lands one cycle later, which no one sees: the ring's
  // next request takes a four-phase handshake through synchronizers.
  for (genvar p = 0; p < PAIRS; p++) begin : g_write
    logic write_clk;

    pfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (coeff_write),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      pair_address[p] <= coeff_write_address;
      pair_data[p] <= coeff_write_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_write[p] <= 2'b00;
      end else begin
        pair_write[p][0] <= coeff_write && (coeff_write_bank == 4'(2 * p));
        pair_write[p][1] <= coeff_write && (coeff_write_bank == 4'(2 * p + 1));
      end
    end
  end

  // Ring writes reach a bank only while the engine is idle, so they never
  // meet a dispatch read and need no arbitration.
  for (genvar b = 0; b < COEFF_BANKS; b++) begin : g_bank
    logic       write_here;
    logic [7:0] address;

    assign write_here = pair_write[b / 2][b % 2];
    assign address = write_here ? pair_address[b / 2] : bank_address[b];

    pfe_coeff_ram u_ram (
      .clk          (clk),
      .enable       (bank_read[b] || write_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (pair_data[b / 2]),
      .read_data    (bank_data[b])
    );
  end

  // Each lane's read stage is a module of its own, which the floorplan can
  // keep beside its tile's in_record pins as one group.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pfe_gather_lane u_read (
      .clk          (clk),
      .scan_en      (scan_en),
      .issue_valid  (issue_valid[k]),
      .issue_record (issue_record[k]),
      .record       (tile_record[k]),
      .read_clk     (read_clk[k])
    );

    assign tile_coeff[k] = chain_word[TAP[3*k +: 3] + 1][k];
  end

  // Each pair passes every lane's word one pair on toward the lane's tap, with
  // its own bank's word put in when the lane reads there, so that one word per
  // lane runs along the row. The zero words beyond the ends are never chosen.
  assign chain_word[0] = '0;
  assign chain_word[PAIRS+1] = '0;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    pfe_gather_pair #(
      .PAIR (p),
      .TAP  (TAP)
    ) u_select (
      .low_word   (bank_data[2*p]),
      .high_word  (bank_data[2*p+1]),
      .read_clk   (read_clk),
      .issue_bank (issue_bank),
      .west_word  (chain_word[p]),
      .east_word  (chain_word[p+2]),
      .word       (chain_word[p+1])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= '0;
    end else begin
      tile_valid <= issue_valid;
    end
  end

  assign empty = (tile_valid == '0);

endmodule
