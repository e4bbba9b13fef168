// Coefficient pair mask

module pfe_gather_mask
  import pfe_pkg::*;
#(
  parameter int PAIR = 0
)
(
  input  logic [COEFF_BITS-1:0]             low_word,
  input  logic [COEFF_BITS-1:0]             high_word,
  input  logic [LANES-1:0][3:0]             read_bank,
  output logic [LANES-1:0][COEFF_BITS-1:0]  own_word
);

  // mask the pair's words to each lane's bank
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic take_low;
    logic take_high;

    assign take_low = read_bank[k] == 4'(2 * PAIR);
    assign take_high = read_bank[k] == 4'(2 * PAIR + 1);
    assign own_word[k] = ({COEFF_BITS{take_low}} & low_word) | ({COEFF_BITS{take_high}} & high_word);
  end

endmodule
