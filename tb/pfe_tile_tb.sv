// Force tile testbench

`timescale 1ns/1ps

module pfe_tile_tb;

  // case storage
  localparam int MAX_INPUTS = 4096;
  localparam int LATENCY = 18;

  // case description fields
  localparam int META_SLOTS = 0;
  localparam int META_BOX = 1;
  localparam int META_INPUTS = 4;
  localparam int META_OUTPUTS = 5;
  localparam int META_SPLIT = 6;
  localparam int META_OUTPUTS_BEFORE = 7;

  // ports
  logic core_clk;
  logic rst_n;
  logic scan_en;
  logic [19:0] box_x;
  logic [19:0] box_y;
  logic [19:0] box_z;
  logic in_valid;
  logic [127:0] in_record;
  logic [33:0] in_coeff;
  wire in_ready;
  wire out_valid;
  wire [9:0] out_owner;
  wire [31:0] out_force_x;
  wire [31:0] out_force_y;
  wire [31:0] out_force_z;
  wire [9:0] out_count;
  logic out_ready;
  wire idle;

  pfe_tile dut (
    .core_clk (core_clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .scan_in ('0),
    .scan_out (),
    .box_x (box_x),
    .box_y (box_y),
    .box_z (box_z),
    .in_valid (in_valid),
    .in_record (in_record),
    .in_coeff (in_coeff),
    .in_ready (in_ready),
    .out_valid (out_valid),
    .out_owner (out_owner),
    .out_force_x (out_force_x),
    .out_force_y (out_force_y),
    .out_force_z (out_force_z),
    .out_count (out_count),
    .out_ready (out_ready),
    .idle (idle)
  );

  // run options
  string test_name;
  int seed;
  real period_ns;

  // case data
  logic [31:0] meta [0:15];
  logic [167:0] input_memory [0:MAX_INPUTS-1];
  logic [131:0] output_memory [0:MAX_INPUTS-1];
  int inputs;
  int outputs;

  // result bookkeeping
  int failures;
  int checks;
  int printed_failures;
  bit finished = 1'b0;

  // dispatch model
  longint cycle;
  int next_input;
  int input_stop;
  int issue_percent;
  bit issue_enabled;
  logic pipe_valid [2];
  int pipe_index [2];
  longint input_cycle [0:MAX_INPUTS-1];
  longint last_input_cycle;
  logic [31:0] input_history;

  // output checker
  int next_output;
  int ready_percent;
  bit one_cycle_stops;
  longint last_stop_cycle;
  int stops;
  int ready_low_cycles;
  int latency_checked;
  longint first_stop_cycle;
  logic held_valid;
  logic [115:0] held_record;
  longint last_output_cycle;
  int reset_cycles;

  // random numbers
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Report a failed check
  function automatic void fail(string message);
    failures = failures + 1;
    if (printed_failures < 40 && !finished) begin
      $display("BENCH FAIL [%0t] %s", $time, message);
      printed_failures = printed_failures + 1;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) begin
      checks = checks + 1;
      $display("  ok: %s", message);
    end else begin
      fail(message);
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("checks passed: %0d, failures: %0d", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks", failures);
    end
    $finish;
    forever begin
      #(1000.0);
    end
  endtask

  // Start the clock
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9375;
    end
    #(period_ns);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Load a tile case
  task automatic load_case(string name);
    string path;
    for (int i = 0; i < 16; i++) begin
      meta[i] = 32'd0;
    end
    path = {"tests/cases/tile_", name, ".meta.hex"};
    $readmemh(path, meta);
    inputs = int'(meta[META_INPUTS]);
    outputs = int'(meta[META_OUTPUTS]);
    if (inputs == 0 || $isunknown(meta[META_INPUTS])) begin
      fail({"tile case ", name, " could not be read from ", path});
      finish_run();
    end
    $readmemh({"tests/cases/tile_", name, ".in.hex"}, input_memory, 0, inputs - 1);
    $readmemh({"tests/cases/tile_", name, ".out.hex"}, output_memory, 0, outputs - 1);
    box_x = meta[META_BOX][19:0];
    box_y = meta[META_BOX + 1][19:0];
    box_z = meta[META_BOX + 2][19:0];
    $display("tile case %s: %0d inputs, %0d outputs, box %0d %0d %0d, %0d slots", name, inputs, outputs,
             box_x, box_y, box_z, meta[META_SLOTS]);
  endtask

  // Initialise the bench state
  initial begin
    failures = 0;
    checks = 0;
    printed_failures = 0;
    cycle = 0;
    next_input = 0;
    input_stop = 0;
    issue_percent = 100;
    issue_enabled = 1'b0;
    pipe_valid[0] = 1'b0;
    pipe_valid[1] = 1'b0;
    pipe_index[0] = 0;
    pipe_index[1] = 0;
    last_input_cycle = -100;
    input_history = '0;
    next_output = 0;
    ready_percent = 100;
    one_cycle_stops = 1'b0;
    last_stop_cycle = 0;
    stops = 0;
    ready_low_cycles = 0;
    latency_checked = 0;
    first_stop_cycle = -1;
    held_valid = 1'b0;
    held_record = '0;
    last_output_cycle = 0;
    reset_cycles = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    box_x = '0;
    box_y = '0;
    box_z = '0;
    in_valid = 1'b0;
    in_record = '0;
    in_coeff = '0;
    out_ready = 1'b0;
  end

  // Model the dispatch: issue while in_ready is 1, deliver two cycles later
  task automatic input_tick();
    logic [167:0] item;
    if (pipe_valid[1]) begin
      item = input_memory[pipe_index[1]];
      in_valid = 1'b1;
      in_record = item[127:0];
      in_coeff = item[161:128];
      input_cycle[pipe_index[1]] = cycle;
      last_input_cycle = cycle;
    end else begin
      in_valid = 1'b0;
      in_record = {random_word(), random_word(), random_word(), random_word()};
      in_coeff = {random_word(), random_word()};
    end
    input_history = {input_history[30:0], in_valid};
    pipe_valid[1] = pipe_valid[0];
    pipe_index[1] = pipe_index[0];
    pipe_valid[0] = 1'b0;
    if (!rst_n) begin
      pipe_valid[1] = 1'b0;
      input_history = '0;
    end else if (issue_enabled && next_input < input_stop && in_ready === 1'b1) begin
      if (issue_percent >= 100 || random_below(100) < issue_percent) begin
        pipe_valid[0] = 1'b1;
        pipe_index[0] = next_input;
        next_input = next_input + 1;
      end
    end
  endtask

  // Check the output record sequence
  task automatic output_tick();
    logic [131:0] expected;
    logic [115:0] seen;
    logic [31:0] junk;
    int index;
    longint latency;
    if (!rst_n) begin
      junk = random_word();
      out_ready = junk[0];
      held_valid = 1'b0;
      reset_cycles = reset_cycles + 1;
      if (reset_cycles >= 2 && out_valid !== 1'b0) begin
        fail("out_valid is high during reset");
      end
      if (reset_cycles >= 2 && in_ready !== 1'b0) begin
        fail("in_ready is not 0 during reset");
      end
      return;
    end
    reset_cycles = 0;
    seen = {out_count, out_force_z, out_force_y, out_force_x, out_owner};

    // Expect a held record to stay
    if (held_valid) begin
      if (out_valid !== 1'b1 || seen !== held_record) begin
        fail($sformatf("output record %h changed while out_ready was 0 (now valid %b, %h)", held_record, out_valid,
                       seen));
      end
    end

    // Drive out_ready for this cycle
    if (one_cycle_stops && cycle - last_stop_cycle >= 40) begin
      out_ready = 1'b0;
      last_stop_cycle = cycle;
      stops = stops + 1;
      if (first_stop_cycle < 0) begin
        first_stop_cycle = cycle;
      end
    end else if (ready_percent >= 100) begin
      out_ready = 1'b1;
    end else begin
      out_ready = (random_below(100) < ready_percent);
    end

    if (idle === 1'b1 && out_valid === 1'b1) begin
      fail("idle is 1 while out_valid is 1");
    end
    held_valid = 1'b0;
    if (out_valid === 1'b1) begin
      if (!out_ready) begin
        held_valid = 1'b1;
        held_record = seen;
      end else begin
        index = next_output;
        last_output_cycle = cycle;
        if (index >= outputs) begin
          fail($sformatf("output record beyond the %0d expected: %h", outputs, seen));
        end else begin
          expected = output_memory[index];
          if (seen !== expected[115:0]) begin
            fail($sformatf("output %0d (from input %0d): got owner %0d fx %h fy %h fz %h count %0d, expected owner %0d fx %h fy %h fz %h count %0d",
                           index, expected[131:116], out_owner, out_force_x, out_force_y, out_force_z, out_count,
                           expected[9:0], expected[41:10], expected[73:42], expected[105:74], expected[115:106]));
          end
          latency = cycle - input_cycle[int'(expected[131:116])];
          if (first_stop_cycle < 0 && ready_percent >= 100 && issue_percent >= 100) begin
            if (latency != LATENCY) begin
              fail($sformatf("output %0d came %0d cycles after its input, not %0d", index, latency, LATENCY));
            end else begin
              latency_checked = latency_checked + 1;
            end
          end
        end
        next_output = next_output + 1;
      end
    end else if (out_valid !== 1'b0) begin
      fail("out_valid is unknown after reset");
    end

    // Count cycles without in_ready
    if (in_ready !== 1'b1) begin
      ready_low_cycles = ready_low_cycles + 1;
    end

    // Expect idle only with nothing recent or pending
    if (idle === 1'b1) begin
      if (input_history[15:2] != 0) begin
        fail($sformatf("idle is 1 with records presented within the last 16 cycles (%b)", input_history[15:0]));
      end
    end else if (idle !== 1'b0) begin
      fail("idle is unknown after reset");
    end
  endtask

  always @(negedge core_clk) begin
    output_tick();
    input_tick();
  end

  // Wait core cycles
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Release the reset after random inputs
  task automatic reset_tile(int length);
    rst_n = 1'b0;
    issue_enabled = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  // Wait until every expected output arrived and the tile is idle
  task automatic drain(int expected, int limit);
    int waited;
    waited = 0;
    while ((next_output < expected || next_input < input_stop || pipe_valid[0] || pipe_valid[1]) && waited < limit) begin
      cycles(1);
      waited = waited + 1;
    end
    check(next_output == expected, $sformatf("%0d of %0d output records arrived and matched the model", next_output,
                                             expected));
    waited = 0;
    while (idle !== 1'b1 && waited < LATENCY + 8) begin
      cycles(1);
      waited = waited + 1;
    end
    check(idle === 1'b1, $sformatf("idle rose %0d cycles after the last output", waited));
    cycles(30);
    check(next_output == expected, "no further output record appeared");
  endtask

  // Stream without stalls, then with one-cycle stops
  task automatic test_stream();
    int low_before;
    load_case("stream");
    reset_tile(6);
    cycles(2);
    check(idle === 1'b1 && out_valid === 1'b0 && in_ready === 1'b1, "idle, no output and in_ready after reset");
    input_stop = inputs / 2;
    issue_enabled = 1'b1;
    while (next_input < input_stop || pipe_valid[0] || pipe_valid[1]) begin
      cycles(1);
    end
    cycles(LATENCY + 4);
    check(latency_checked > 100 && latency_checked == next_output,
          $sformatf("%0d outputs came exactly %0d cycles after their inputs", latency_checked, LATENCY));
    low_before = ready_low_cycles;
    input_stop = inputs;
    one_cycle_stops = 1'b1;
    while (next_input < input_stop) begin
      cycles(1);
    end
    one_cycle_stops = 1'b0;
    cycles(2);
    check(ready_low_cycles - low_before == stops,
          $sformatf("%0d one-cycle output stops cost %0d input cycles", stops, ready_low_cycles - low_before));
    drain(outputs, 20000);
  endtask

  // Random back-pressure and gaps
  task automatic test_backpressure(string name);
    load_case(name);
    reset_tile(4 + random_below(8));
    ready_percent = 20 + random_below(70);
    issue_percent = 50 + random_below(51);
    $display("out_ready %0d%%, issue %0d%%", ready_percent, issue_percent);
    input_stop = inputs;
    issue_enabled = 1'b1;
    drain(outputs, 40000);
  endtask

  // Reset in mid-stream, then a fresh stream
  task automatic test_reset();
    int split;
    load_case("reset");
    reset_tile(3);
    split = int'(meta[META_SPLIT]);
    ready_percent = 70;
    input_stop = split;
    issue_enabled = 1'b1;
    while (next_input < input_stop) begin
      cycles(1);
    end
    cycles(random_below(12));
    $display("[%0t] reset with %0d of %0d phase-one outputs taken", $time, next_output, meta[META_OUTPUTS_BEFORE]);
    check(next_output <= int'(meta[META_OUTPUTS_BEFORE]), "outputs before the reset matched the model");
    reset_tile(2);
    cycles(1);
    check(idle === 1'b1 && out_valid === 1'b0, "idle with no output after the reset");
    next_output = int'(meta[META_OUTPUTS_BEFORE]);
    next_input = split;
    input_stop = inputs;
    issue_enabled = 1'b1;
    drain(outputs, 20000);
  endtask

  // Stop a run that never ends
  initial begin
    #(200000.0);
    fail("watchdog: the run took more than 200 us");
    finish_run();
  end

  // Pick and run the test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h0101_0101);
    #(0.01);
    $display("tile test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, period_ns);
    // Compare strings with == because Icarus cannot run a case on a string
    if (test_name == "stream") begin
      test_stream();
    end else if (test_name == "backpressure") begin
      test_backpressure(seed % 2 == 0 ? "stream" : "mixed");
    end else if (test_name == "extreme") begin
      test_backpressure("extreme");
    end else if (test_name == "reset") begin
      test_reset();
    end else begin
      fail({"unknown test ", test_name});
    end
    finish_run();
  end

endmodule
