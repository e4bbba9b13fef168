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

  logic [COEFF_BANKS-1:0][COEFF_BITS-1:0] bank_data;
  logic [LANES-1:0][3:0]                  read_bank;
  logic [LANES-1:0]                       read_clk;

  // Ring writes reach a bank only while the engine is idle, so they never
  // meet a dispatch read and need no arbitration.
  for (genvar b = 0; b < COEFF_BANKS; b++) begin : g_bank
    logic       write_here;
    logic [7:0] address;

    assign write_here = coeff_write && (coeff_write_bank == 4'(b));
    assign address = write_here ? coeff_write_address : bank_address[b];

    pfe_coeff_ram u_ram (
      .clk          (clk),
      .enable       (bank_read[b] || write_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (coeff_write_data),
      .read_data    (bank_data[b])
    );
  end

  // hold each record while its bank reads
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[k])
    );

    logic [RECORD_BITS-1:0] record;
    logic [3:0]             bank;

    always_ff @(posedge read_clk[k]) begin
      record <= issue_record[k];
      bank <= issue_bank[k];
    end

    assign tile_record[k] = record;
    assign read_bank[k] = bank;

    // select the bank's word for the tile input register
    assign tile_coeff[k] = bank_data[read_bank[k]];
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
