// Reset synchronizer

module pfe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic port_enable
);

  logic [1:0] assert_stage;
  logic [1:0] release_stage;

  // assert at once, release on the clock
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      assert_stage <= 2'b00;
    end else begin
      assert_stage <= {assert_stage[0], 1'b1};
    end
  end

  // The last two stages have no asynchronous reset, so both edges of the
  // distributed reset leave a clocked flop and are timed as ordinary paths.
  always_ff @(posedge clk) begin
    release_stage <= {release_stage[0], assert_stage[1]};
  end

  assign rst_n_out = release_stage[1];

  // Output ports are gated from the asynchronous stages, so they fall as
  // soon as the reset input falls, not once the distributed reset arrives.
  assign port_enable = assert_stage[1];

endmodule
