// Tile multiplier functions

package pfe_math_pkg;

  // Size the rows for the largest tree of the tile
  // A smaller tree fills the low rows and bits, and the bits above its own
  // width carry out unused, so synthesis removes them.
  localparam int CSA_ROWS = 24;
  localparam int CSA_WIDTH = 47;

  typedef logic [CSA_ROWS-1:0][CSA_WIDTH-1:0] csa_rows_t;

  // Add rows in carry-save form until target rows remain
  function automatic csa_rows_t compress(input csa_rows_t rows, input int count, input int target);
    csa_rows_t current;
    csa_rows_t next;
    int        groups;
    current = rows;
    while (count > target) begin
      groups = count / 3;
      next = '0;
      for (int group = 0; group < groups; group++) begin
        next[2 * group] = current[3 * group] ^ current[3 * group + 1] ^ current[3 * group + 2];
        next[2 * group + 1] = ((current[3 * group] & current[3 * group + 1])
                              | (current[3 * group] & current[3 * group + 2])
                              | (current[3 * group + 1] & current[3 * group + 2])) << 1;
      end
      for (int rest = 3 * groups; rest < count; rest++) begin
        next[rest - groups] = current[rest];
      end
      current = next;
      count = count - groups;
    end
    return current;
  endfunction

  // Recode a multiplier bit triple as negate, one and two
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[2] = bits[2];
    booth_digit[1] = bits[1] ^ bits[0];
    booth_digit[0] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
  endfunction

  // Select a Booth partial product from two copies of the digit
  // The low copy drives the bits below split and the high copy the rest, so
  // that no digit register reaches every bit of a wide multiplicand.
  function automatic logic [25:0] booth_partial(input logic [2:0] low, input logic [2:0] high,
                                                input logic [25:0] once, input logic [25:0] twice, input int split);
    logic [2:0] digit;
    for (int position = 0; position < 26; position++) begin
      digit = position < split ? low : high;
      booth_partial[position] = (digit[1] ? once[position] : digit[0] && twice[position]) ^ digit[2];
    end
  endfunction

endpackage
