// Coefficient pair mask

module pfe_gather_mask
  import pfe_pkg::*;
#(
  parameter int PAIR = 0
)
(
  input  logic [COEFF_BITS-1:0]             low_word,
  input  logic [COEFF_BITS-1:0]             high_word,
  input  logic [LANES-1:0]                  read_clk,
  input  logic [LANES-1:0][3:0]             issue_bank,
  output logic [LANES-1:0][COEFF_BITS-1:0]  own_word
);

  // Each pair decodes and holds every lane's bank itself, so that no lane's
  // bank register drives the masks of all eight pairs.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic take_low;
    logic take_high;

    always_ff @(posedge read_clk[k]) begin
      take_low <= issue_bank[k] == 4'(2 * PAIR);
      take_high <= issue_bank[k] == 4'(2 * PAIR + 1);
    end

    assign own_word[k] = ({COEFF_BITS{take_low}} & low_word) | ({COEFF_BITS{take_high}} & high_word);
  end

endmodule
