// Tile pipeline enables, output register and idle

module pfe_tile_control
  import pfe_pkg::*;
#(
  parameter int STAGES = 17,
  parameter int INPUT_ENABLE_COPIES = 5
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  output logic                    in_ready,
  output logic [INPUT_ENABLE_COPIES-1:0] input_enable,
  output logic                    slot_enable,
  output logic [STAGES:1]         stage_clk,

  input  logic                    queue_empty,
  input  logic                    t1_valid,
  output logic                    t16_valid,
  input  logic                    t17_emit,

  input  logic [OWNER_BITS-1:0]   t17_owner,
  input  logic [2:0][FORCE_BITS-1:0] t17_force,
  input  logic [COUNT_BITS-1:0]   t17_count,

  output logic                    out_valid,
  output logic [OWNER_BITS-1:0]   out_owner,
  output logic [2:0][FORCE_BITS-1:0] out_force,
  output logic [COUNT_BITS-1:0]   out_count,
  input  logic                    out_ready,
  output logic                    idle
);

  localparam int RECORD_BITS_OUT = OWNER_BITS + 3 * FORCE_BITS + COUNT_BITS;

  logic [STAGES:1]            stage_enable;
  logic [STAGES-1:2]          stage_valid;
  logic                       t17_valid;
  logic [RECORD_BITS_OUT-1:0] t17_record;
  logic                       skid_valid;
  logic [RECORD_BITS_OUT-1:0] skid_record;
  logic [RECORD_BITS_OUT-1:0] out_record;

  // Load one enable register per stage group from the output ready
  // Keep the copies apart, so that none drives more than its stage group.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= out_ready;
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_enable
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        stage_enable[stage] <= 1'b0;
      end else begin
        stage_enable[stage] <= out_ready;
      end
    end
  end

  // Give the input queue copies of the first stage's enable, one for each slice of the queue
  for (genvar copy = 0; copy < INPUT_ENABLE_COPIES; copy++) begin : g_input_enable
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        input_enable[copy] <= 1'b0;
      end else begin
        input_enable[copy] <= out_ready;
      end
    end
  end

  assign slot_enable = stage_enable[STAGES];

  // Gate each stage group
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_gate
    pfe_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Advance the stage valids with their stages
  // Every reset flop of the tile stays on core_clk, because the enables reset
  // to 0 and so close the stage gates for as long as rst_n is low.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      t17_valid <= 1'b0;
    end else begin
      if (stage_enable[2]) begin
        stage_valid[2] <= t1_valid;
      end
      for (int stage = 3; stage < STAGES; stage++) begin
        if (stage_enable[stage]) begin
          stage_valid[stage] <= stage_valid[stage - 1];
        end
      end
      if (stage_enable[STAGES]) begin
        t17_valid <= stage_valid[STAGES - 1] & t17_emit;
      end
    end
  end

  assign t16_valid = stage_valid[STAGES - 1];

  assign t17_record = {t17_owner, t17_force, t17_count};

  // Catch the record that passes while the enables lag the output ready
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_ready) begin
      skid_valid <= 1'b0;
    end else if (stage_enable[STAGES]) begin
      skid_valid <= t17_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!out_ready && stage_enable[STAGES]) begin
      skid_record <= t17_record;
    end
  end

  // Hold the output register while the output ready is low
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_ready) begin
      out_valid <= skid_valid | (stage_enable[STAGES] & t17_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_ready) begin
      out_record <= skid_valid ? skid_record : t17_record;
    end
  end

  assign {out_owner, out_force, out_count} = out_record;

  assign idle = queue_empty & ~t1_valid & ~(|stage_valid) & ~t17_valid & ~skid_valid & ~out_valid;

endmodule
