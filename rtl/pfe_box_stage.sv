// Box lengths beside one tile column

module pfe_box_stage
  import pfe_pkg::*;
(
  input  logic                clk,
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

endmodule
