// Gather read stage of one lane

module pfe_gather_lane
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   issue_valid,
  input  logic [RECORD_BITS-1:0] issue_record,
  output logic [RECORD_BITS-1:0] record,
  output logic                   read_clk
);

  pfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // hold the record while its bank reads
  always_ff @(posedge read_clk) begin
    record <= issue_record;
  end

endmodule
