// Coefficient pair select

module pfe_gather_pair
  import pfe_pkg::*;
#(
  parameter int                 PAIR = 0,
  parameter logic [3*LANES-1:0] TAP  = '0
)
(
  input  logic [COEFF_BITS-1:0]             low_word,
  input  logic [COEFF_BITS-1:0]             high_word,
  input  logic [LANES-1:0][3:0]             read_bank,

  // The pairs at the ends of the row read only one neighbour, and every
  // pair reads only one for a lane whose tap is elsewhere.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][COEFF_BITS-1:0]  west_word,
  input  logic [LANES-1:0][COEFF_BITS-1:0]  east_word,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [LANES-1:0][COEFF_BITS-1:0]  word
);

  localparam int LAST = COEFF_BANKS / 2 - 1;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam bit FROM_WEST = PAIR > 0 && PAIR <= int'(TAP[3*k +: 3]);
    localparam bit FROM_EAST = PAIR < LAST && PAIR >= int'(TAP[3*k +: 3]);

    logic take_west;
    logic take_east;
    logic take_low;
    logic take_high;

    // take a neighbour's word when the bank lies on its side
    assign take_west = FROM_WEST && read_bank[k][3:1] < 3'(PAIR);
    assign take_east = FROM_EAST && read_bank[k][3:1] > 3'(PAIR);
    assign take_low = !take_west && !take_east && !read_bank[k][0];
    assign take_high = !take_west && !take_east && read_bank[k][0];

    // The selects are one-hot, so the words combine in one AND-OR level.
    assign word[k] = ({COEFF_BITS{take_low}} & low_word)
                   | ({COEFF_BITS{take_high}} & high_word)
                   | ({COEFF_BITS{take_west}} & west_word[k])
                   | ({COEFF_BITS{take_east}} & east_word[k]);
  end

endmodule
