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
  input  logic [LANES-1:0]                  read_clk,
  input  logic [LANES-1:0][3:0]             issue_bank,

  // The pairs at the ends of the row read only one neighbour, and every
  // pair reads only one for a lane whose tap is elsewhere.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][COEFF_BITS-1:0]  west_word,
  input  logic [LANES-1:0][COEFF_BITS-1:0]  east_word,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [LANES-1:0][COEFF_BITS-1:0]  word
);

  localparam int LAST = COEFF_BANKS / 2 - 1;

  logic [LANES-1:0][COEFF_BITS-1:0] own_word;

  // The masks are a module of their own, so that synthesis maps the chain's
  // OR apart from them and a word passes one gate per pair.
  pfe_gather_mask #(
    .PAIR (PAIR)
  ) u_mask (
    .low_word  (low_word),
    .high_word (high_word),
    .read_clk   (read_clk),
    .issue_bank (issue_bank),
    .own_word  (own_word)
  );

  // A neighbour's word is zero unless the lane's bank lies on its side, so
  // the chain is a plain OR.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam bit FROM_WEST = PAIR > 0 && PAIR <= int'(TAP[3*k +: 3]);
    localparam bit FROM_EAST = PAIR < LAST && PAIR >= int'(TAP[3*k +: 3]);

    assign word[k] = own_word[k]
                   | (west_word[k] & {COEFF_BITS{FROM_WEST}})
                   | (east_word[k] & {COEFF_BITS{FROM_EAST}});
  end

endmodule
