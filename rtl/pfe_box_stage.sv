// Box lengths and reset beside one tile column

module pfe_box_stage
  import pfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n_in,
  output logic                rst_n,
  input  logic [BOX_BITS-1:0] box_x_in,
  input  logic [BOX_BITS-1:0] box_y_in,
  input  logic [BOX_BITS-1:0] box_z_in,
  output logic [BOX_BITS-1:0] box_x,
  output logic [BOX_BITS-1:0] box_y,
  output logic [BOX_BITS-1:0] box_z
);

  // Copy the register block's box lengths at every edge. They change only
  // while the engine is stopped, and a run needs another ring request.
  always_ff @(posedge clk) begin
    box_x <= box_x_in;
    box_y <= box_y_in;
    box_z <= box_z_in;
  end

  // Copy the reset for the column's two tiles, so that they leave reset a
  // cycle after the top. From the synchronizer at the middle of the die, the
  // reset reached tile 7 after the whole cycle on the net that also resets
  // every top register (-139.1 ps after the tree, run 026); no record reaches
  // a tile before the owner clear has ended.
  always_ff @(posedge clk) begin
    rst_n <= rst_n_in;
  end

endmodule
