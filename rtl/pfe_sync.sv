// Two-flop synchronizer

module pfe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  // Each bit is synchronized on its own, so use it only for independent
  // single-bit flags. The flops have no reset and follow their source
  // within two cycles, which every reset of the receiving side outlasts.
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
