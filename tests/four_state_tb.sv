// Four-state run of the top level

`timescale 1ns/1ps

module four_state_tb;
  import pfe_pkg::*;

  // ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [LANES-1:0] lane_valid = '0;
  logic [LANES*RECORD_BITS-1:0] lane_data = '0;
  wire [LANES-1:0] lane_credit;
  wire export_valid;
  wire [EXPORT_BITS-1:0] export_data;
  logic export_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  wire [TOP_SCAN_CHAINS-1:0] scan_out;

  quena_pfe dut (
    .core_clk (core_clk),
    .ring_clk (ring_clk),
    .core_rst_n (core_rst_n),
    .ring_rst_n (ring_rst_n),
    .lane_valid (lane_valid),
    .lane_data (lane_data),
    .lane_credit (lane_credit),
    .export_valid (export_valid),
    .export_data (export_data),
    .export_ready (export_ready),
    .ring_in_valid (ring_in_valid),
    .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // bookkeeping
  int failures = 0;
  int printed = 0;
  int watched = 0;
  int exported = 0;
  int counted = 0;
  int count_sum = 0;
  int credits [LANES];
  bit judging = 1'b0;
  bit core_first = 1'b0;
  logic [31:0] ring_words [$];

  // Run the clocks
  always #0.46875 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  // Report a failure
  task automatic fail(string message);
    failures = failures + 1;
    if (printed < 30) begin
      $display("FAIL [%0t] %s", $realtime, message);
      printed = printed + 1;
    end
  endtask

  // Count the samples of each output found unknown, and keep the first
  localparam int OUTPUTS = 6;
  localparam int OUT_LANE_CREDIT = 0;
  localparam int OUT_EXPORT_VALID = 1;
  localparam int OUT_EXPORT_DATA = 2;
  localparam int OUT_SCAN_OUT = 3;
  localparam int OUT_RING_OUT_VALID = 4;
  localparam int OUT_RING_OUT_DATA = 5;
  string output_names [OUTPUTS] = '{"lane_credit", "export_valid", "export_data", "scan_out", "ring_out_valid",
                                    "ring_out_data"};
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  task automatic unknown(int index, string message);
    if (unknown_samples[index] == 0) begin
      first_unknown[index] = $realtime;
    end
    unknown_samples[index] = unknown_samples[index] + 1;
    fail(message);
  endtask

  // Watch the core-side control outputs
  always @(negedge core_clk) begin
    if (judging) begin
      watched = watched + 1;
      if ($isunknown(lane_credit)) begin
        unknown(OUT_LANE_CREDIT, $sformatf("lane_credit is unknown (%b)", lane_credit));
      end
      if ($isunknown(export_valid)) begin
        unknown(OUT_EXPORT_VALID, "export_valid is unknown");
      end
      if ($isunknown(scan_out)) begin
        unknown(OUT_SCAN_OUT, $sformatf("scan_out is unknown (%b)", scan_out));
      end
      if (export_valid === 1'b1 && $isunknown(export_data)) begin
        unknown(OUT_EXPORT_DATA, $sformatf("export_data is unknown while export_valid is 1 (%h)", export_data));
      end
      for (int k = 0; k < LANES; k++) begin
        if (lane_credit[k] === 1'b1) begin
          credits[k] = credits[k] + 1;
        end
      end
      if (export_valid === 1'b1 && export_ready === 1'b1) begin
        exported = exported + 1;
        if (export_data[127:96] != 0) begin
          counted = counted + 1;
          count_sum = count_sum + int'(export_data[127:96]);
        end
      end
    end
  end

  // Watch the ring output
  always @(negedge ring_clk) begin
    if (judging) begin
      if ($isunknown(ring_out_valid)) begin
        unknown(OUT_RING_OUT_VALID, "ring_out_valid is unknown");
      end
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) begin
          unknown(OUT_RING_OUT_DATA, $sformatf("ring_out_data is unknown while ring_out_valid is 1 (%h)",
                                               ring_out_data));
        end
        ring_words.push_back(ring_out_data);
      end
    end
  end

  // Run one ring transaction and return its status and data word
  task automatic ring_access(input bit read, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    logic [31:0] header;
    ring_words.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 1'b0, read, 5'd0, 2'b00, 6'd0, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (RING_DELAY + 6) @(negedge ring_clk);
    if (ring_words.size() != 2) begin
      fail($sformatf("ring access to %h returned %0d words, not 2", address, ring_words.size()));
      status = 2'bxx;
      value = 'x;
    end else begin
      header = ring_words[0];
      status = header[23:22];
      value = ring_words[1];
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(1'b0, address, data, status, value);
    if (status !== RING_DONE) begin
      fail($sformatf("write of %h to %h ended with status %b", data, address, status));
    end
  endtask

  // Read one register and compare it with the value that it must hold
  task automatic ring_read_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(1'b1, address, 32'd0, status, value);
    if (status !== RING_DONE || value !== expected) begin
      fail($sformatf("%s read ended with status %b and value %h, not %h", name, status, value, expected));
    end
  endtask

  // Build the lane records, with unknown values in the fields that a record ignores
  function automatic logic [RECORD_BITS-1:0] pair_record(int k);
    logic [RECORD_BITS-1:0] record;
    record = '0;
    record[REC_XI +: 16] = 16'(100 * k);
    record[REC_YI +: 16] = 16'd50;
    record[REC_ZI +: 16] = 16'd900;
    record[REC_XJ +: 16] = 16'(100 * k + 700);
    record[REC_YJ +: 16] = 16'd10;
    record[REC_ZJ +: 16] = 16'd200;
    record[REC_TYPE_I +: 6] = 6'd7;
    record[REC_TYPE_J +: 6] = 6'd7;
    record[REC_SIGN_J] = k[0];
    record[REC_OWNER +: OWNER_BITS] = OWNER_BITS'(3 + 8 * k);
    record[REC_SLOT +: 4] = 4'(k % TILE_SLOTS);
    record[REC_OP +: 2] = OP_PAIR;
    return record;
  endfunction

  function automatic logic [RECORD_BITS-1:0] flush_record(int k);
    logic [RECORD_BITS-1:0] record;
    record = 'x;
    record[REC_OWNER +: OWNER_BITS] = OWNER_BITS'(200 + k);
    record[REC_SLOT +: 4] = 4'(k % TILE_SLOTS);
    record[REC_OP +: 2] = OP_FLUSH;
    return record;
  endfunction

  function automatic logic [RECORD_BITS-1:0] end_record();
    logic [RECORD_BITS-1:0] record;
    record = 'x;
    record[REC_OP +: 2] = OP_END;
    return record;
  endfunction

  // Give the verdict, with the first unknown sample of each output
  task automatic report();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("unknown output: %s first at %0.3f ns, in %0d samples", output_names[index], first_unknown[index],
                 unknown_samples[index]);
      end
    end
    $display("four-state checks: %0d core cycles watched, %0d failures", watched, failures);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d failures", failures);
    end
  endtask

  // Stop a run that never ends
  initial begin
    #(100000.0);
    fail("watchdog: the run took more than 100 us");
    report();
    $finish;
  end

  initial begin
    logic [1:0] status;
    logic [31:0] value;

    // Leave export_ready unknown when asked, to show that the check fails
    if ($test$plusargs("unknown_export_ready")) begin
      export_ready = 1'bx;
      $display("export_ready is left unknown on request");
    end
    for (int k = 0; k < LANES; k++) begin
      credits[k] = 0;
    end

    // Apply both resets to the unknown start state
    core_first = $test$plusargs("core_first");
    $display("[%0t] both resets asserted, every register unknown; %s released first", $time,
             core_first ? "core_rst_n" : "ring_rst_n");

    // Check that registers of the top and of a tile start unknown
    // A start value given by a model, an option or a deposit would hide the unknowns that this run looks for.
    #0.1;
    if (!$isunknown(dut.u_registers.run) || !$isunknown(dut.u_registers.box_x)
        || !$isunknown(dut.u_tile0.out_valid)) begin
      fail($sformatf("the start state is known: run %b, box_x %h, tile 0 out_valid %b", dut.u_registers.run,
                     dut.u_registers.box_x, dut.u_tile0.out_valid));
    end
    if (core_first) begin

      // Hold each reset for its minimum length, which releases core_rst_n first
      fork
        begin
          repeat (8) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
          $display("[%0t] core_rst_n released after 8 core_clk cycles", $time);
        end
        begin
          repeat (4) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
          $display("[%0t] ring_rst_n released after 4 ring_clk cycles", $time);
        end
      join

      // Judge from the end of the ring reset, at the fourth ring_clk edge
      repeat (4) @(posedge ring_clk);
      #0.1;
      judging = 1'b1;
      $display("[%0t] both resets ended, outputs judged from here", $time);
    end else begin

      // Release ring_rst_n three cycles before core_rst_n
      judging = 1'b1;
      repeat (24) @(negedge core_clk);
      ring_rst_n = 1'b1;
      repeat (3) @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    repeat (200) @(negedge core_clk);
    for (int k = 0; k < LANES; k++) begin
      if (credits[k] != LANE_CREDITS) begin
        fail($sformatf("lane %0d got %0d initial credits, not %0d", k, credits[k], LANE_CREDITS));
      end
    end
    $display("[%0t] resets released, owner banks cleared, initial credits counted", $time);

    // Read the ID
    repeat (4) @(negedge ring_clk);
    ring_access(1'b1, REG_ID, 32'd0, status, value);
    if (status !== RING_DONE || value !== ENGINE_ID) begin
      fail($sformatf("ID read ended with status %b and value %h", status, value));
    end

    // Read back the reset values before anything is written
    ring_read_expect(REG_CONTROL, 32'd0, "CONTROL");
    ring_read_expect(REG_STATUS, 32'd1, "STATUS");
    ring_read_expect(REG_BOX_X, 32'd0, "BOX_X");
    ring_read_expect(REG_BOX_Y, 32'd0, "BOX_Y");
    ring_read_expect(REG_BOX_Z, 32'd0, "BOX_Z");
    ring_read_expect(REG_COEFF_HIGH, 32'd0, "COEFF_HIGH");
    $display("[%0t] ring: ID, CONTROL, STATUS, box lengths and COEFF_HIGH read back after reset", $time);

    // Load the box, one coefficient entry and run
    ring_write(REG_BOX_X, 32'h9174);
    ring_write(REG_BOX_Y, 32'hA000);
    ring_write(REG_BOX_Z, 32'hAE8C);
    ring_write(REG_COEFF_HIGH, 32'd3);
    ring_write(16'h11C7, 32'h084D_68F3);
    ring_write(REG_CONTROL, 32'd1);
    $display("[%0t] ring: box, COEFF_HIGH, the entry of types 7 and 7, and run written", $time);

    // Send a pair, a flush and an end-of-step record on every lane
    for (int n = 0; n < 3; n++) begin
      @(negedge core_clk);
      for (int k = 0; k < LANES; k++) begin
        lane_data[k * RECORD_BITS +: RECORD_BITS] = (n == 0) ? pair_record(k) : (n == 1) ? flush_record(k)
                                                                                          : end_record();
      end
      lane_valid = '1;
    end
    @(negedge core_clk);
    lane_valid = '0;
    lane_data = 'x;
    $display("[%0t] lanes: %0d records sent", $time, 3 * LANES);

    // Wait for the drain
    for (int waited = 0; waited < 5000 && exported < 1024; waited++) begin
      @(negedge core_clk);
    end
    repeat (4) @(negedge core_clk);
    if (exported != 1024) begin
      fail($sformatf("%0d export words, not 1024", exported));
    end
    if (count_sum != 2 * LANES) begin
      fail($sformatf("export counts add to %0d, not %0d", count_sum, 2 * LANES));
    end
    for (int k = 0; k < LANES; k++) begin
      if (credits[k] != LANE_CREDITS + 3) begin
        fail($sformatf("lane %0d got %0d credits, not %0d", k, credits[k], LANE_CREDITS + 3));
      end
    end
    $display("[%0t] export: %0d words, %0d with a count, counts add to %0d", $time, exported, counted, count_sum);

    // Stop and read back
    ring_write(REG_CONTROL, 32'd0);
    repeat (2) @(negedge ring_clk);
    ring_access(1'b1, REG_STATUS, 32'd0, status, value);
    if (status !== RING_DONE || value !== 32'd1) begin
      fail($sformatf("STATUS read ended with status %b and value %h, not idle", status, value));
    end
    ring_access(1'b1, REG_PAIRS, 32'd0, status, value);
    if (value !== 32'(LANES)) begin
      fail($sformatf("PAIRS reads %h, not %0d", value, LANES));
    end
    $display("[%0t] stopped: STATUS idle, PAIRS %0d", $time, value);

    // Reset the core alone and watch again
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (200) @(negedge core_clk);
    $display("[%0t] core reset alone: outputs watched through the owner clear", $time);

    report();
    $finish;
  end

endmodule
