// Quena-PFE top-level testbench

`timescale 1ns/1ps

module quena_pfe_tb;

  // engine constants
  localparam int LANES = 8;
  localparam int CREDITS = 6;
  localparam int HOME = 1024;
  localparam int CLEAR_CYCLES = 128;
  localparam int FIRST_CREDIT_EDGE = 135;
  localparam logic [31:0] ENGINE_ID = 32'h51E0_0001;

  // case storage
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_COEFFS = 4096;
  localparam int MAX_WORDS = 8192;
  localparam int META_WORDS = 64;

  // case description fields
  localparam int META_SLOTS = 0;
  localparam int META_BOX = 1;
  localparam int META_COEFFS = 4;
  localparam int META_STEPS = 5;
  localparam int META_PAIRS = 6;
  localparam int META_FLUSHES = 7;
  localparam int META_DROPPED = 8;
  localparam int META_CONFLICTS = 9;
  localparam int META_STALLS = 10;
  localparam int META_RECORDS = 11;
  localparam int META_STEP_PAIRS = 12;
  localparam int META_MEASURED = 13;
  localparam int META_STEP_FLUSHES = 14;
  localparam int META_STEP_DROPPED = 15;
  localparam int META_LANE_COUNT = 16;
  localparam int META_LANE_START = 24;
  localparam int META_LANE_BEFORE = 32;
  localparam int META_CONFLICT_COUNT = 40;

  // counter expectations
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_ZERO = 1;
  localparam int EXPECT_NONZERO = 2;
  localparam int EXPECT_EXACT = 3;

  // registers
  localparam logic [15:0] REG_CONTROL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_SLOTS = 16'h0002;
  localparam logic [15:0] REG_ID = 16'h0003;
  localparam logic [15:0] REG_BOX_X = 16'h0004;
  localparam logic [15:0] REG_COEFF_HIGH = 16'h0008;
  localparam logic [15:0] REG_PAIRS = 16'h0010;
  localparam logic [15:0] REG_FLUSHES = 16'h0011;
  localparam logic [15:0] REG_DROPPED = 16'h0012;
  localparam logic [15:0] REG_CONFLICTS = 16'h0013;
  localparam logic [15:0] REG_SCATTER_STALLS = 16'h0014;
  localparam logic [15:0] REG_CYCLES = 16'h0015;
  localparam logic [15:0] REG_COEFF_BASE = 16'h1000;

  // ring status codes
  localparam logic [1:0] RING_DONE = 2'b01;
  localparam logic [1:0] RING_REFUSED = 2'b10;
  localparam logic [1:0] RING_NO_RESPONSE = 2'b11;
  localparam int RING_DELAY = 6;

  // ring word kinds
  localparam int WORD_PLAIN = 0;
  localparam int WORD_ACTED = 1;
  localparam int WORD_PASSED = 2;
  localparam int WORD_READ = 3;

  // status bits
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_CLEARING = 1;
  localparam int STATUS_DRAINING = 2;
  localparam int STATUS_STEP = 3;

  // ports
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [LANES-1:0] lane_valid;
  logic [128*LANES-1:0] lane_data;
  wire [LANES-1:0] lane_credit;
  wire export_valid;
  wire [127:0] export_data;
  logic export_ready;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en;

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
    .scan_in ('0),
    .scan_out ()
  );

  // run options
  string test_name;
  int seed;
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  bit core_clock_stopped;

  // case data
  logic [31:0] meta [0:META_WORDS-1];
  logic [127:0] lane_memory [0:MAX_RECORDS-1];
  logic [47:0] coeff_memory [0:MAX_COEFFS-1];
  logic [127:0] export_memory [0:MAX_WORDS-1];
  string case_name;

  // result bookkeeping
  int failures;
  int checks;
  int printed_failures;
  bit finished = 1'b0;

  // cycle counters
  longint cycle;
  longint ring_cycle;
  longint last_progress;

  // reset bookkeeping
  int core_reset_low;
  int ring_reset_low;
  longint core_release_cycle;
  longint ring_release_cycle;
  bit judging;
  bit junk_in_reset;
  longint junk_until_cycle;
  int ring_resets;

  // neighbour-list model
  int lane_next [LANES];
  int lane_stop [LANES];
  int lane_credits [LANES];
  int lane_outstanding [LANES];
  logic [4:0] credit_history [LANES];
  int lane_reaction [LANES];
  int lane_gap_percent [LANES];
  int credit_pulses [LANES];
  int records_sent [LANES];
  longint first_pulse_cycle [LANES];
  longint last_pulse_cycle [LANES];
  int starved_cycles [LANES];
  int wait_run [LANES];
  int longest_wait [LANES];
  longint lane_first_send [LANES];
  longint lane_last_credit [LANES];
  int eos_pulse_target [LANES];
  bit lane_eos_sent [LANES];
  int extra_sends [LANES];
  longint eos_cycle [LANES];
  bit lanes_enabled;
  bit lane_junk;
  bit credit_timing_checked;
  int clear_latency;

  // sustained-rate measurement
  longint first_send_cycle;
  longint pairs_sent_step0;
  realtime first_send_time;
  realtime eos_time [LANES];

  // export checker
  int export_count;
  int export_expected;
  int export_ready_percent;
  bit export_hold;
  bit export_waiting;
  logic [127:0] export_offered;
  longint step_done_cycle [0:7];

  // ring bookkeeping
  logic [31:0] ring_expect_word [$];
  longint ring_expect_sent [$];
  int ring_expect_kind [$];
  int ring_outputs;
  logic [1:0] ring_last_status;
  logic [1:0] ring_status_log [$];
  logic [31:0] ring_last_data;
  longint ring_header_core_cycle;
  longint ring_status_core_cycle;
  int ring_acted_outputs;
  int ring_read_outputs;
  realtime ring_status_time;

  // reset times of the last resets
  realtime core_fall_time;
  realtime core_rise_time;
  realtime ring_fall_time;
  realtime ring_rise_time;
  bit ring_clock_stopped;

  // sweep transactions
  localparam int SWEEP_WRITE_HIGH = 0;
  localparam int SWEEP_READ_HIGH = 1;
  localparam int SWEEP_READ_ID = 2;
  localparam int SWEEP_CLEAR_CYCLES = 3;
  localparam int SWEEP_WRITE_BOX = 4;
  localparam int SWEEP_WRITE_CONTROL = 5;

  // sweep reset kinds
  localparam int SWEEP_RING = 0;
  localparam int SWEEP_CORE = 1;
  localparam int SWEEP_BOTH = 2;
  localparam int SWEEP_CORE_CYCLES = 96;

  // sweep model of the core registers
  logic [1:0] model_high;
  logic model_run;
  logic [19:0] model_box;
  int sweep_points;

  // random numbers
  logic [31:0] random_state;

  // Draw a random word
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

  // Report a passed check
  function automatic void pass(string message);
    checks = checks + 1;
    $display("  ok: %s", message);
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) begin
      pass(message);
    end else begin
      fail(message);
    end
  endfunction

  // Close the run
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

  // Start the clocks
  initial begin
    core_clk = 1'b0;
    core_clock_stopped = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9375;
    end
    #(period_ns);
    forever begin
      #(period_ns / 2.0);
      if (!core_clock_stopped) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_clock_stopped = 1'b0;
    ring_period_ns = 10.0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    ring_phase_ns = 0.25 + real'((seed * 7919) % 9500) / 1000.0;
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      if (!ring_clock_stopped) begin
        ring_clk = ~ring_clk;
      end
    end
  end

  // Count cycles
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Load a case
  task automatic load_case(string name);
    string path;
    case_name = name;
    for (int i = 0; i < META_WORDS; i++) begin
      meta[i] = 32'd0;
    end
    path = {"tests/cases/", name, ".meta.hex"};
    $readmemh(path, meta);
    if (meta[META_STEPS] === 32'd0 || $isunknown(meta[META_STEPS])) begin
      fail({"case ", name, " could not be read from ", path});
      finish_run();
    end
    path = {"tests/cases/", name, ".lanes.hex"};
    $readmemh(path, lane_memory, 0, int'(meta[META_RECORDS]) - 1);
    if (meta[META_COEFFS] != 0) begin
      path = {"tests/cases/", name, ".coeff.hex"};
      $readmemh(path, coeff_memory, 0, int'(meta[META_COEFFS]) - 1);
    end
    path = {"tests/cases/", name, ".export.hex"};
    $readmemh(path, export_memory, 0, int'(meta[META_STEPS]) * HOME - 1);
    for (int k = 0; k < LANES; k++) begin
      lane_next[k] = int'(meta[META_LANE_START + k]);
      lane_stop[k] = int'(meta[META_LANE_START + k] + meta[META_LANE_COUNT + k]);
    end
    export_count = 0;
    export_expected = int'(meta[META_STEPS]) * HOME;
    $display("case %s: %0d steps, %0d records, %0d coefficient entries, box %0d %0d %0d, %0d slots",
             name, meta[META_STEPS], meta[META_RECORDS], meta[META_COEFFS],
             meta[META_BOX], meta[META_BOX + 1], meta[META_BOX + 2], meta[META_SLOTS]);
  endtask

  // Initialise the bench state
  initial begin
    failures = 0;
    checks = 0;
    printed_failures = 0;
    cycle = 0;
    ring_cycle = 0;
    last_progress = 0;
    core_reset_low = 0;
    ring_reset_low = 0;
    core_release_cycle = 0;
    ring_release_cycle = 0;
    judging = 1'b0;
    junk_in_reset = 1'b0;
    junk_until_cycle = 0;
    ring_resets = 0;
    lanes_enabled = 1'b0;
    lane_junk = 1'b0;
    credit_timing_checked = 1'b1;
    clear_latency = -1;
    first_send_cycle = -1;
    pairs_sent_step0 = 0;
    first_send_time = 0.0;
    export_count = 0;
    export_expected = 0;
    export_ready_percent = 100;
    export_hold = 1'b0;
    export_waiting = 1'b0;
    export_offered = '0;
    ring_outputs = 0;
    ring_last_status = 2'b00;
    ring_last_data = 32'd0;
    ring_header_core_cycle = 0;
    ring_status_core_cycle = 0;
    ring_acted_outputs = 0;
    ring_read_outputs = 0;
    ring_status_time = 0.0;
    core_fall_time = 0.0;
    core_rise_time = 0.0;
    ring_fall_time = 0.0;
    ring_rise_time = 0.0;
    model_high = 2'd0;
    model_run = 1'b0;
    model_box = '0;
    sweep_points = 0;
    for (int s = 0; s < 8; s++) begin
      step_done_cycle[s] = -1;
    end
    for (int k = 0; k < LANES; k++) begin
      lane_next[k] = 0;
      lane_stop[k] = 0;
      lane_credits[k] = 0;
      lane_outstanding[k] = 0;
      credit_history[k] = 5'b00000;
      lane_reaction[k] = 3;
      lane_gap_percent[k] = 0;
      credit_pulses[k] = 0;
      records_sent[k] = 0;
      first_pulse_cycle[k] = -1;
      last_pulse_cycle[k] = -1;
      starved_cycles[k] = 0;
      wait_run[k] = 0;
      longest_wait[k] = 0;
      lane_first_send[k] = -1;
      lane_last_credit[k] = -1;
      eos_pulse_target[k] = -1;
      eos_cycle[k] = -1;
      eos_time[k] = 0.0;
      lane_eos_sent[k] = 1'b0;
      extra_sends[k] = 0;
    end
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lane_valid = '0;
    lane_data = '0;
    export_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    scan_en = 1'b0;
  end

  // Model the neighbour-list unit on each lane
  // A credit pulse seen in cycle c lets the lane send in cycle c + lane_reaction[k]. Three cycles are the
  // neighbour-list unit's capture edge and its two-cycle reaction, the slowest that six credits must sustain.
  task automatic lane_tick();
    logic [4:0] history;
    logic [127:0] record;
    logic [31:0] junk;
    bit send;
    for (int k = 0; k < LANES; k++) begin
      history = {credit_history[k][3:0], lane_credit[k]};
      if (!core_rst_n) begin
        credit_history[k] = 5'b00000;
        lane_credits[k] = 0;
        lane_outstanding[k] = 0;
        credit_pulses[k] = 0;
      end else begin
        credit_history[k] = history;
        if (lane_credit[k] === 1'b1) begin
          credit_pulses[k] = credit_pulses[k] + 1;
          lane_outstanding[k] = lane_outstanding[k] + 1;
          last_pulse_cycle[k] = cycle;
          lane_last_credit[k] = cycle;
          last_progress = cycle;
          if (credit_pulses[k] == 1) begin
            first_pulse_cycle[k] = cycle;
            if (k == 0) begin
              clear_latency = int'(cycle - core_release_cycle);
            end
            if (cycle - core_release_cycle != FIRST_CREDIT_EDGE) begin
              fail($sformatf("lane %0d: first credit in the cycle after edge %0d of the core reset release, not edge %0d",
                             k, cycle - core_release_cycle, FIRST_CREDIT_EDGE));
            end
          end
          if (credit_pulses[k] <= CREDITS && first_pulse_cycle[k] >= 0
              && cycle != first_pulse_cycle[k] + credit_pulses[k] - 1) begin
            fail($sformatf("lane %0d: initial credit pulse %0d in cycle %0d, not consecutive after the first in cycle %0d",
                           k, credit_pulses[k], cycle, first_pulse_cycle[k]));
          end
          if (lane_outstanding[k] > CREDITS) begin
            fail($sformatf("lane %0d: %0d credits held, more than the %0d queue places", k,
                           lane_outstanding[k], CREDITS));
          end
          if (credit_pulses[k] == eos_pulse_target[k]) begin
            eos_cycle[k] = cycle;
            eos_time[k] = $realtime;
          end
        end else if (lane_credit[k] !== 1'b0 && judging) begin
          fail($sformatf("lane %0d: lane_credit is unknown", k));
        end
        if (history[lane_reaction[k]] === 1'b1) begin
          lane_credits[k] = lane_credits[k] + 1;
        end

        // Time how long queued records wait for the head register
        if (credit_pulses[k] >= CREDITS) begin
          if (lane_credit[k] === 1'b1 || lane_outstanding[k] >= CREDITS) begin
            wait_run[k] = 0;
          end else begin
            wait_run[k] = wait_run[k] + 1;
            if (wait_run[k] > longest_wait[k]) begin
              longest_wait[k] = wait_run[k];
            end
          end
        end
      end
      send = 1'b0;
      if (core_rst_n && lanes_enabled && lane_next[k] < lane_stop[k]) begin
        if (lane_credits[k] > 0) begin
          send = (random_below(100) >= lane_gap_percent[k]);
        end else begin
          starved_cycles[k] = starved_cycles[k] + 1;
        end
      end
      if (send) begin
        record = lane_memory[lane_next[k]];
        lane_valid[k] = 1'b1;
        lane_data[128*k +: 128] = record;
        lane_next[k] = lane_next[k] + 1;
        lane_credits[k] = lane_credits[k] - 1;
        lane_outstanding[k] = lane_outstanding[k] - 1;
        records_sent[k] = records_sent[k] + 1;
        last_progress = cycle;
        if (lane_outstanding[k] < 0) begin
          fail($sformatf("lane %0d: the bench sent without a credit", k));
        end
        if (lane_first_send[k] < 0) begin
          lane_first_send[k] = cycle;
        end
        if (first_send_cycle < 0) begin
          first_send_cycle = cycle;
          first_send_time = $realtime;
        end
        if (record[126:125] == 2'b00 && !lane_eos_sent[k] && eos_pulse_target[k] >= 0
            && int'(record[124:121]) < int'(meta[META_SLOTS])) begin
          pairs_sent_step0 = pairs_sent_step0 + 1;
        end
        if (record[126:125] == 2'b10) begin
          lane_eos_sent[k] = 1'b1;
        end
      end else if (core_rst_n && extra_sends[k] > 0) begin
        lane_valid[k] = 1'b1;
        lane_data[128*k +: 128] = lane_memory[int'(meta[META_LANE_START + k])];
        extra_sends[k] = extra_sends[k] - 1;
      end else if ((junk_in_reset && (!core_rst_n || cycle < junk_until_cycle)) || lane_junk) begin
        junk = random_word();
        lane_valid[k] = lane_junk ? 1'b0 : junk[0];
        lane_data[128*k +: 128] = {random_word(), random_word(), random_word(), random_word()};
      end else begin
        lane_valid[k] = 1'b0;
      end
    end
  endtask

  // Check and take exported words
  task automatic export_tick();
    logic [127:0] expected;
    int index;
    if (export_hold) begin
      export_ready = 1'b0;
    end else if (export_ready_percent >= 100) begin
      export_ready = 1'b1;
    end else begin
      export_ready = (random_below(100) < export_ready_percent);
    end
    if (!judging || !core_rst_n) begin
      export_waiting = 1'b0;
      return;
    end
    if (export_waiting && (export_valid !== 1'b1 || export_data !== export_offered)) begin
      fail($sformatf("export word %h was withdrawn or changed before it moved (valid %b, data %h)", export_offered,
                     export_valid, export_data));
    end
    export_waiting = (export_valid === 1'b1 && !export_ready);
    export_offered = export_data;
    if (export_valid === 1'b1 && export_ready) begin
      last_progress = cycle;
      index = export_count;
      if (index >= export_expected) begin
        fail($sformatf("export word beyond the %0d expected words: %h", export_expected, export_data));
      end else begin
        expected = export_memory[index];
        if (export_data !== expected) begin
          fail($sformatf("export step %0d home %0d: got count %0d fz %h fy %h fx %h, expected count %0d fz %h fy %h fx %h",
                         index / HOME, index % HOME, export_data[127:96], export_data[95:64],
                         export_data[63:32], export_data[31:0], expected[127:96], expected[95:64],
                         expected[63:32], expected[31:0]));
        end
      end
      export_count = export_count + 1;
      if (export_count % HOME == 0 && export_count / HOME <= 8) begin
        step_done_cycle[export_count / HOME - 1] = cycle;
        $display("[%0t] step %0d exported: %0d words", $time, export_count / HOME - 1, HOME);
      end
    end else if (export_valid !== 1'b0 && export_valid !== 1'b1) begin
      fail("export_valid is unknown after reset");
    end
  endtask

  // Watch the ports during core reset
  task automatic core_reset_tick();
    if (!core_rst_n) begin
      core_reset_low = core_reset_low + 1;
      if (core_reset_low >= 2) begin
        judging = 1'b1;
        if (lane_credit !== '0) begin
          fail($sformatf("lane_credit is %b during core reset", lane_credit));
        end
        if (export_valid !== 1'b0) begin
          fail("export_valid is high during core reset");
        end
      end
    end else begin
      core_reset_low = 0;
    end
  endtask

  always @(negedge core_clk) begin
    core_reset_tick();
    lane_tick();
    export_tick();
    if (judging && cycle - last_progress > 30000) begin
      fail($sformatf("watchdog: nothing moved on any port for %0d core cycles", cycle - last_progress));
      finish_run();
    end
  end

  // Check every ring word against what was sent six cycles before
  always @(negedge ring_clk) begin
    logic [31:0] sent_word;
    longint sent_cycle;
    int sent_kind;
    logic [31:0] word;
    if (!ring_rst_n) begin
      ring_reset_low = ring_reset_low + 1;
      ring_expect_word.delete();
      ring_expect_sent.delete();
      ring_expect_kind.delete();
      if (ring_reset_low >= 2 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is high during ring reset");
      end
    end else begin
      ring_reset_low = 0;
      if (ring_out_valid === 1'b1) begin
        last_progress = cycle;
        word = ring_out_data;
        if (ring_expect_word.size() == 0) begin
          fail($sformatf("ring word %h came out with nothing sent", word));
        end else begin
          sent_word = ring_expect_word.pop_front();
          sent_cycle = ring_expect_sent.pop_front();
          sent_kind = ring_expect_kind.pop_front();
          if (ring_cycle - sent_cycle != RING_DELAY) begin
            fail($sformatf("ring word %h came out %0d ring cycles after it was sent, not %0d", word,
                           ring_cycle - sent_cycle, RING_DELAY));
          end
          case (sent_kind)
            WORD_PLAIN: begin
              if (word !== sent_word) begin
                fail($sformatf("ring word %h came out as %h", sent_word, word));
              end
            end
            WORD_PASSED: begin
              if (word !== {sent_word[31:29], sent_word[28:24] - 5'd1, sent_word[23:0]}) begin
                fail($sformatf("ring header %h for another node came out as %h, not with its hop count lowered",
                               sent_word, word));
              end
            end
            WORD_ACTED: begin
              if (word[31:29] !== sent_word[31:29] || word[28:24] !== 5'd31 || word[21:0] !== sent_word[21:0]) begin
                fail($sformatf("ring header %h came out as %h, not with hop count 31 and the same fields", sent_word,
                               word));
              end
              if (word[23:22] === 2'b00) begin
                fail($sformatf("ring header %h came out with no status", sent_word));
              end
              ring_last_status = word[23:22];
              ring_status_log.push_back(word[23:22]);
              ring_status_core_cycle = cycle;
              ring_status_time = $realtime;
              ring_acted_outputs = ring_acted_outputs + 1;
            end
            default: begin
              ring_last_data = word;
              ring_read_outputs = ring_read_outputs + 1;
            end
          endcase
        end
        ring_outputs = ring_outputs + 1;
      end else if (judging && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is unknown after reset");
      end
    end
  end

  // Send one ring word
  task automatic ring_send(logic [31:0] word, int kind);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    ring_expect_word.push_back(word);
    ring_expect_sent.push_back(ring_cycle);
    ring_expect_kind.push_back(kind);
  endtask

  // Run one ring transaction and return its status and data word
  task automatic ring_access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                             input int hop, output logic [1:0] status, output logic [31:0] value,
                             output bit lost);
    logic [31:0] header;
    int outputs;
    int resets;
    int waited;
    bit read;
    read = (op == 2'b01);
    header = {1'b1, op, 5'(hop), 2'b00, 6'(random_word()), address};
    outputs = ring_outputs;
    resets = ring_resets;
    ring_header_core_cycle = cycle;
    ring_send(header, hop == 0 ? WORD_ACTED : WORD_PASSED);
    ring_send(data, (hop == 0 && read) ? WORD_READ : WORD_PLAIN);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = random_word();
    waited = 0;
    while (ring_outputs < outputs + 2 && waited < 3 * RING_DELAY && resets == ring_resets) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    lost = (resets != ring_resets);
    status = ring_last_status;
    value = ring_last_data;
    if (!lost && ring_outputs < outputs + 2) begin
      fail($sformatf("ring transaction %h did not come back within %0d ring cycles", header, 3 * RING_DELAY));
      lost = 1'b1;
    end
    if (hop != 0) begin
      status = 2'b00;
    end
  endtask

  // Run one ring transaction and note which of its words came back
  // A ring reset that starts while the words are inside the node loses them, so the wait ends with it.
  task automatic watched_access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                                output realtime header_edge, output bit header_back, output logic [1:0] status,
                                output realtime status_time, output bit value_back, output logic [31:0] value);
    logic [31:0] header;
    int outputs;
    int headers;
    int reads;
    int resets;
    int waited;
    bit read;
    read = (op == 2'b01);
    header = {1'b1, op, 5'd0, 2'b00, 6'(random_word()), address};
    outputs = ring_outputs;
    headers = ring_acted_outputs;
    reads = ring_read_outputs;
    resets = ring_resets;
    ring_header_core_cycle = cycle;
    ring_send(header, WORD_ACTED);
    header_edge = $realtime + ring_period_ns / 2.0;
    ring_send(data, read ? WORD_READ : WORD_PLAIN);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = random_word();
    waited = 0;
    while (ring_outputs < outputs + 2 && waited < 3 * RING_DELAY && resets == ring_resets) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    header_back = (ring_acted_outputs > headers);
    status = header_back ? ring_last_status : 2'b00;
    status_time = ring_status_time;
    value_back = read && (ring_read_outputs > reads);
    value = ring_last_data;
    if (resets == ring_resets && ring_outputs < outputs + 2) begin
      fail($sformatf("ring transaction %h did not come back within %0d ring cycles", header, 3 * RING_DELAY));
    end
  endtask

  // Read a register after resets, repeating only the refusals that the rules allow
  // A refusal (10) is allowed up to 4 ring_clk cycles after core_rst_n rose, and a busy node (11) only while
  // a transaction that a core reset met may still be open.
  task automatic checked_read(input logic [15:0] address, input bit after_core_reset, input bit busy_allowed,
                              output logic [31:0] value, output realtime header_edge);
    logic [1:0] status;
    realtime status_time;
    bit header_back;
    bit value_back;
    for (int attempt = 0; attempt < 4; attempt++) begin
      watched_access(2'b01, address, random_word(), header_edge, header_back, status, status_time, value_back,
                     value);
      if (status == RING_DONE && value_back) begin
        return;
      end
      if (status == RING_REFUSED && !(after_core_reset && header_edge <= core_rise_time + 4.0 * ring_period_ns)) begin
        fail($sformatf("read of %h refused (10) %0.1f ns after core_rst_n rose, later than 4 ring_clk cycles",
                       address, header_edge - core_rise_time));
        return;
      end
      if (status == RING_NO_RESPONSE && !busy_allowed) begin
        fail($sformatf("read of %h ended with status 11 with no transaction open", address));
        return;
      end
      if (status != RING_REFUSED && status != RING_NO_RESPONSE) begin
        fail($sformatf("read of %h ended with status %b and no value", address, status));
        return;
      end
    end
    fail($sformatf("read of %h not done in 4 tries after the resets", address));
  endtask

  // Write COEFF_HIGH while the ring reset falls before the node takes the header or the data word
  // The header is driven at a negedge and taken at the posedge half a cycle later; the data word follows
  // one cycle later, so a fall 0 to 5 ns after the drive comes before the header's edge and a fall 5 to 15 ns
  // after it comes before the data word's edge.
  task automatic ring_write_under_reset(real fall_ns, int low_cycles);
    logic [1:0] held;
    logic [1:0] sent;
    logic [31:0] word;
    logic [31:0] value;
    logic [1:0] status;
    realtime header_edge;
    realtime status_time;
    bit header_back;
    bit value_back;
    held = 2'(random_word());
    sent = held + 2'(1 + random_below(3));
    word = random_word();
    reg_write(REG_COEFF_HIGH, {word[31:2], held}, RING_DONE);
    reg_read(REG_COEFF_HIGH, value);
    check(value == {30'd0, held}, $sformatf("COEFF_HIGH holds %0d before the write under reset", held));
    word = random_word();
    @(negedge ring_clk);
    fork
      watched_access(2'b00, REG_COEFF_HIGH, {word[31:2], sent}, header_edge, header_back, status, status_time,
                     value_back, value);
      begin
        @(negedge ring_clk);
        #(fall_ns);
        $display("[%0t] ring reset of %0d cycles falls %0.2f ns before the edge that takes the %0s", $time,
                 low_cycles, header_edge_after(fall_ns), fall_ns < ring_period_ns / 2.0 ? "header" : "data word");
        ring_reset_for(low_cycles);
      end
    join
    ring_after_reset();
    reg_read(REG_COEFF_HIGH, value);
    check(value == {30'd0, held} && !header_back,
          $sformatf("COEFF_HIGH reads %0d, the %0d it held, after a write of %0d whose %0s came after ring_rst_n fell",
                    value, held, sent, fall_ns < ring_period_ns / 2.0 ? "header" : "data word"));
  endtask

  // Time from a point in the header's cycle to the next edge that takes a word
  function automatic real header_edge_after(real fall_ns);
    return (fall_ns < ring_period_ns / 2.0) ? ring_period_ns / 2.0 - fall_ns : 1.5 * ring_period_ns - fall_ns;
  endfunction

  // Send two transactions whose headers are a number of cycles apart
  task automatic ring_two_headers(int gap, logic [15:0] second_address, logic [31:0] second_data,
                                  output logic [1:0] first_status, output logic [1:0] second_status);
    int outputs;
    int waited;
    ring_status_log.delete();
    outputs = ring_outputs;
    ring_send({1'b1, 2'b01, 5'd0, 2'b00, 6'd0, REG_ID}, WORD_ACTED);
    ring_send(32'd0, WORD_READ);
    for (int i = 2; i < gap; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
    end
    ring_send({1'b1, 2'b00, 5'd0, 2'b00, 6'd0, second_address}, WORD_ACTED);
    ring_send(second_data, WORD_PLAIN);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_outputs < outputs + 4 && waited < 4 * RING_DELAY) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    first_status = ring_status_log.size() > 0 ? ring_status_log[0] : 2'b00;
    second_status = ring_status_log.size() > 1 ? ring_status_log[1] : 2'b00;
    ring_cycles(8);
  endtask

  // Send a write whose data word comes one cycle late and looks like a header
  task automatic ring_late_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] status);
    int outputs;
    int waited;
    outputs = ring_outputs;
    ring_send({1'b1, 2'b00, 5'd0, 2'b00, 6'd0, address}, WORD_ACTED);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_send(data, WORD_PLAIN);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_outputs < outputs + 2 && waited < 3 * RING_DELAY) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    status = ring_last_status;
    ring_cycles(8);
  endtask

  // Read a register and expect it done
  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    bit lost;
    ring_access(2'b01, address, random_word(), 0, status, value, lost);
    if (status !== RING_DONE) begin
      fail($sformatf("read of register %h ended with status %b, not done", address, status));
    end
  endtask

  // Write a register and expect a status
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] status;
    logic [31:0] value;
    bit lost;
    ring_access(2'b00, address, data, 0, status, value, lost);
    if (status !== expected) begin
      fail($sformatf("write of %h to register %h ended with status %b, not %b", data, address, status, expected));
    end
  endtask

  // Wait for a register bit
  task automatic wait_status(int bit_index, logic value, int limit);
    logic [31:0] status;
    int tries;
    tries = 0;
    reg_read(REG_STATUS, status);
    while (status[bit_index] !== value && tries < limit) begin
      reg_read(REG_STATUS, status);
      tries = tries + 1;
    end
    if (status[bit_index] !== value) begin
      fail($sformatf("STATUS bit %0d did not become %b (STATUS %h)", bit_index, value, status));
    end
  endtask

  // Wait core cycles
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Assert the core reset for a number of core cycles
  task automatic core_reset(int length);
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    lanes_enabled = lanes_enabled;
    core_cycles(length);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    core_release_cycle = cycle;
    junk_until_cycle = cycle + CLEAR_CYCLES;
    for (int k = 0; k < LANES; k++) begin
      first_pulse_cycle[k] = -1;
      lane_first_send[k] = -1;
    end
  endtask

  // Assert the ring reset for a number of ring cycles
  task automatic ring_reset(int length);
    ring_rst_n = 1'b0;
    ring_fall_time = $realtime;
    ring_resets = ring_resets + 1;
    ring_cycles(length);
    ring_rst_n = 1'b1;
    ring_rise_time = $realtime;
    ring_release_cycle = ring_cycle;
    ring_in_valid = 1'b0;
  endtask

  // Hold the core reset for a time of whole cycles from wherever it falls
  task automatic core_reset_for(int length);
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    #(real'(length) * period_ns);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    core_release_cycle = cycle;
    junk_until_cycle = cycle + CLEAR_CYCLES;
    for (int k = 0; k < LANES; k++) begin
      first_pulse_cycle[k] = -1;
      lane_first_send[k] = -1;
    end
  endtask

  // Hold the ring reset for a time of whole cycles from wherever it falls
  task automatic ring_reset_for(int length);
    ring_rst_n = 1'b0;
    ring_fall_time = $realtime;
    ring_resets = ring_resets + 1;
    #(real'(length) * ring_period_ns);
    ring_rst_n = 1'b1;
    ring_rise_time = $realtime;
    ring_release_cycle = ring_cycle;
    ring_in_valid = 1'b0;
  endtask

  // Wait until the first ring cycle after the ring reset synchronizer releases
  task automatic ring_after_reset();
    while (ring_cycle < ring_release_cycle + 3) begin
      @(negedge ring_clk);
    end
  endtask

  // Count the lanes that hold all their initial credits
  function automatic int lanes_with_credits();
    int count;
    count = 0;
    for (int k = 0; k < LANES; k++) begin
      if (credit_pulses[k] >= CREDITS) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Wait for the six initial credits on every lane
  task automatic wait_credits();
    int waited;
    waited = 0;
    while (lanes_with_credits() < LANES && waited < CLEAR_CYCLES + 60) begin
      core_cycles(1);
      waited = waited + 1;
    end
    for (int k = 0; k < LANES; k++) begin
      if (credit_pulses[k] < CREDITS) begin
        fail($sformatf("lane %0d: only %0d initial credits within %0d cycles of the core reset release", k,
                       credit_pulses[k], waited));
      end
    end
  endtask

  // Bring both domains out of reset
  task automatic power_up();
    $display("[%0t] power-up: both resets asserted", $time);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    junk_in_reset = 1'b1;
    core_cycles(24);
    ring_cycles(6);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    core_cycles(1 + random_below(8));
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    junk_until_cycle = cycle + CLEAR_CYCLES;
    wait_credits();
    check(1'b1, $sformatf("credits followed edge %0d after the core reset release, six in a row on every lane",
                           clear_latency));
    ring_after_reset();
  endtask

  // Load box lengths and coefficient entries
  task automatic configure();
    logic [1:0] high;
    logic [47:0] item;
    logic [31:0] value;
    int count;
    reg_write(REG_BOX_X, meta[META_BOX], RING_DONE);
    reg_write(REG_BOX_X + 16'd1, meta[META_BOX + 1], RING_DONE);
    reg_write(REG_BOX_X + 16'd2, meta[META_BOX + 2], RING_DONE);
    high = 2'b00;
    count = int'(meta[META_COEFFS]);
    for (int i = 0; i < count; i++) begin
      item = coeff_memory[i];
      if (i == 0 || item[33:32] != high) begin
        high = item[33:32];
        reg_write(REG_COEFF_HIGH, {30'd0, high}, RING_DONE);
      end
      reg_write(REG_COEFF_BASE | {4'd0, item[45:34]}, item[31:0], RING_DONE);
    end
    reg_read(REG_BOX_X, value);
    check(value[19:0] == meta[META_BOX][19:0], $sformatf("box and %0d coefficient entries loaded", count));
  endtask

  // Start or stop dispatch
  task automatic set_run(bit run);
    reg_write(REG_CONTROL, {31'd0, run}, RING_DONE);
  endtask

  // Wait until a number of steps were exported
  task automatic wait_steps(int steps, int limit);
    longint start;
    start = cycle;
    while (export_count < steps * HOME && cycle - start < limit) begin
      core_cycles(16);
    end
    if (export_count < steps * HOME) begin
      fail($sformatf("only %0d of %0d export words within %0d cycles", export_count, steps * HOME, limit));
      finish_run();
    end
  endtask

  // Check that every lane sent its records and holds all its credits again
  task automatic check_lanes_settled();
    bit settled;
    core_cycles(40);
    settled = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (lane_next[k] != lane_stop[k]) begin
        fail($sformatf("lane %0d: %0d records not sent", k, lane_stop[k] - lane_next[k]));
        settled = 1'b0;
      end
      if (lane_outstanding[k] != CREDITS) begin
        fail($sformatf("lane %0d: %0d credits back at the end, not %0d", k, lane_outstanding[k], CREDITS));
        settled = 1'b0;
      end
    end
    check(settled, "every lane sent its records and got all six credits back");
    check(export_count == export_expected,
          $sformatf("%0d of %0d expected export words arrived and matched the model", export_count,
                    export_expected));
  endtask

  // Compare the record counters with the case
  task automatic check_counters(bit first_step = 1'b0);
    logic [31:0] value;
    logic [31:0] pairs;
    logic [31:0] flushes;
    logic [31:0] dropped;
    pairs = first_step ? meta[META_STEP_PAIRS] : meta[META_PAIRS];
    flushes = first_step ? meta[META_STEP_FLUSHES] : meta[META_FLUSHES];
    dropped = first_step ? meta[META_STEP_DROPPED] : meta[META_DROPPED];
    reg_read(REG_PAIRS, value);
    check(value == pairs, $sformatf("PAIRS %0d, expected %0d", value, pairs));
    reg_read(REG_FLUSHES, value);
    check(value == flushes, $sformatf("FLUSHES %0d, expected %0d", value, flushes));
    reg_read(REG_DROPPED, value);
    check(value == dropped, $sformatf("DROPPED %0d, expected %0d", value, dropped));
    reg_read(REG_CONFLICTS, value);
    if (meta[META_CONFLICTS] == EXPECT_ZERO) begin
      check(value == 0, $sformatf("CONFLICTS %0d, expected 0 with shared reads only", value));
    end else if (meta[META_CONFLICTS] == EXPECT_NONZERO) begin
      check(value != 0, $sformatf("CONFLICTS %0d, expected some with colliding banks", value));
    end else if (meta[META_CONFLICTS] == EXPECT_EXACT) begin
      check(value == meta[META_CONFLICT_COUNT], $sformatf("CONFLICTS %0d, expected %0d from the bank arbitration",
                                                          value, meta[META_CONFLICT_COUNT]));
    end else begin
      $display("  CONFLICTS %0d", value);
    end
    reg_read(REG_SCATTER_STALLS, value);
    if (meta[META_STALLS] == EXPECT_ZERO) begin
      check(value == 0, $sformatf("SCATTER_STALLS %0d, expected 0 with one owner bank per tile", value));
    end else if (meta[META_STALLS] == EXPECT_NONZERO) begin
      check(value != 0, $sformatf("SCATTER_STALLS %0d, expected some with tiles meeting on a bank", value));
    end else begin
      $display("  SCATTER_STALLS %0d", value);
    end
  endtask

  // Check that the engine is idle with run 0
  task automatic check_idle();
    logic [31:0] value;
    wait_status(STATUS_IDLE, 1'b1, 4);
    reg_read(REG_STATUS, value);
    check(value[3:0] == 4'b0001, $sformatf("STATUS %h reads idle, not clearing, not draining, no step", value));
  endtask

  // Find the next end-of-step record of a lane, or its stop if none
  function automatic int first_end(int k);
    int position;
    position = lane_next[k];
    while (position < lane_stop[k] && lane_memory[position][126:125] != 2'b10) begin
      position = position + 1;
    end
    return position;
  endfunction

  // Hold every lane after its first end-of-step record
  task automatic stop_after_first_step();
    for (int k = 0; k < LANES; k++) begin
      lane_stop[k] = first_end(k) + 1;
    end
  endtask

  // Count expected end-of-step positions for the rate figures
  task automatic mark_first_step();
    for (int k = 0; k < LANES; k++) begin
      eos_pulse_target[k] = -1;
      eos_cycle[k] = -1;
      lane_eos_sent[k] = 1'b0;
      if (first_end(k) < lane_stop[k]) begin
        eos_pulse_target[k] = CREDITS + first_end(k) - lane_next[k] + 1;
      end
    end
    first_send_cycle = -1;
    pairs_sent_step0 = 0;
  endtask

  // Run a case from power-up through its steps
  task automatic run_case(string name, int limit);
    load_case(name);
    power_up();
    configure();
    set_run(1'b1);
    mark_first_step();
    lanes_enabled = 1'b1;
    wait_steps(int'(meta[META_STEPS]), limit);
    check_lanes_settled();
    set_run(1'b0);
    check_counters();
    check_idle();
  endtask

  // Pick the reaction time and gaps of every lane
  task automatic randomize_lanes(int max_gap);
    for (int k = 0; k < LANES; k++) begin
      lane_reaction[k] = random_below(5);
      lane_gap_percent[k] = random_below(max_gap + 1);
      $display("lane %0d: reacts to credits after %0d cycles, gap %0d%%", k, lane_reaction[k],
               lane_gap_percent[k]);
    end
  endtask

  task automatic set_reaction(int cycles);
    for (int k = 0; k < LANES; k++) begin
      lane_reaction[k] = cycles;
      lane_gap_percent[k] = 0;
    end
  endtask

  // Sustained membrane workload
  task automatic test_workload();
    longint last_eos;
    longint pair_cycles;
    longint step_cycles;
    longint start_cycle;
    realtime last_eos_time;
    start_cycle = cycle;
    set_reaction(3);
    run_case("workload", 200000);
    last_eos = -1;
    last_eos_time = 0;
    for (int k = 0; k < LANES; k++) begin
      if (eos_cycle[k] < 0) begin
        fail($sformatf("lane %0d: the credit of its end-of-step record was not seen", k));
      end
      if (eos_cycle[k] > last_eos) begin
        last_eos = eos_cycle[k];
        last_eos_time = eos_time[k];
      end
    end
    check(pairs_sent_step0 == longint'(meta[META_STEP_PAIRS]),
          $sformatf("%0d pair records sent in the first step, expected %0d", pairs_sent_step0,
                    meta[META_STEP_PAIRS]));
    pair_cycles = last_eos - first_send_cycle + 1;
    step_cycles = step_done_cycle[0] - first_send_cycle + 1;
    $display("first lane record in cycle %0d, last end-of-step record taken in cycle %0d, step exported in cycle %0d",
             first_send_cycle, last_eos, step_done_cycle[0]);
    $display("FIGURE sustained_pairs_per_cycle %0.2f", real'(pairs_sent_step0) / real'(pair_cycles));
    $display("FIGURE drain_cycles %0d", step_done_cycle[0] - last_eos);
    $display("FIGURE step_pairs_per_cycle %0.2f", real'(pairs_sent_step0) / real'(step_cycles));
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("FIGURE pair_phase_start_ns %0.1f", first_send_time);
    $display("FIGURE pair_phase_end_ns %0.1f", last_eos_time);
  endtask

  // Random traffic with gaps, back-pressure and a pause
  task automatic test_random();
    logic [31:0] pairs_first;
    logic [31:0] pairs_second;
    logic [31:0] cycles_before;
    logic [31:0] cycles_after;
    randomize_lanes(60);
    export_ready_percent = 40 + random_below(50);
    lane_junk = 1'b1;
    $display("export ready %0d%% of cycles", export_ready_percent);
    load_case("random");
    power_up();
    configure();
    set_run(1'b1);
    lanes_enabled = 1'b1;
    core_cycles(300 + random_below(300));

    // Pause dispatch and see that nothing is dispatched or counted
    set_run(1'b0);
    core_cycles(64);
    reg_read(REG_PAIRS, pairs_first);
    reg_read(REG_CYCLES, cycles_before);
    core_cycles(200);
    reg_read(REG_PAIRS, pairs_second);
    reg_read(REG_CYCLES, cycles_after);
    check(pairs_first == pairs_second && pairs_first != 0, $sformatf("PAIRS holds at %0d while run is 0", pairs_first));
    check(cycles_before == cycles_after, $sformatf("CYCLES holds at %0d while run is 0", cycles_before));
    set_run(1'b1);
    wait_steps(int'(meta[META_STEPS]), 200000);
    check_lanes_settled();
    set_run(1'b0);
    check_counters();
    check_idle();
  endtask

  // Restraints beside pairs of the same types
  task automatic test_restraint();
    set_reaction(0);
    run_case("restraint", 60000);
  endtask

  // Slots, flushes and dropped records
  task automatic test_slots();
    logic [31:0] value;
    set_reaction(1);
    load_case("slots");
    power_up();
    reg_read(REG_SLOTS, value);
    check(value == meta[META_SLOTS], $sformatf("SLOTS reads %0d, the case assumes %0d", value, meta[META_SLOTS]));
    configure();
    set_run(1'b1);
    lanes_enabled = 1'b1;
    wait_steps(int'(meta[META_STEPS]), 60000);
    check_lanes_settled();
    set_run(1'b0);
    check_counters();
    check_idle();
  endtask

  // Same owner row in every cycle and every other cycle
  task automatic test_owner_row();
    set_reaction(0);
    run_case("owner_row", 60000);
  endtask

  // Blocked scatter heads, records for idle banks passing them, and seven tiles on one bank
  task automatic test_scatter();
    int records;
    longint span;
    set_reaction(3);
    lane_reaction[0] = 0;
    load_case("scatter");
    power_up();
    configure();
    set_run(1'b1);
    mark_first_step();
    for (int k = 0; k < LANES; k++) begin
      starved_cycles[k] = 0;
      wait_run[k] = 0;
      longest_wait[k] = 0;
    end
    lanes_enabled = 1'b1;
    wait_steps(int'(meta[META_STEPS]), 60000);

    // Check that no lane starves at an owner bank
    // Round robin serves a waiting tile within eight cycles, and each record that the tile hands to the scatter
    // lets one more record of its lane into the head register. Two cycles are added as margin.
    for (int k = 0; k < LANES; k++) begin
      check(longest_wait[k] <= LANES + 2,
            $sformatf("lane %0d: queued records waited at most %0d cycles for a credit (limit %0d)", k,
                      longest_wait[k], LANES + 2));
    end
    records = int'(meta[META_MEASURED]);
    span = eos_cycle[0] - lane_first_send[0] + 1;
    $display("lane 0: %0d records before its end-of-step record in %0d cycles, %0d cycles without credit",
             records, span, starved_cycles[0]);
    check(span <= records + 12,
          $sformatf("lane 0 passed a blocked head at full rate: %0d records took %0d cycles", records, span));
    check_lanes_settled();
    set_run(1'b0);
    check_counters();
    check_idle();
  endtask

  // Ring registers, status codes and hop counts
  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] box [3];
    logic [1:0] status;
    bit lost;
    logic [31:0] counts [6];
    longint run_start;
    longint run_stop;
    longint low;
    longint high;
    int gap;
    int next;
    logic [1:0] first_status;
    logic [1:0] second_status;
    logic [31:0] written;
    logic [31:0] late;
    set_reaction(1);
    load_case("ring");
    power_up();

    // Read the constant registers
    reg_read(REG_ID, value);
    check(value == ENGINE_ID, $sformatf("ID reads %h", value));
    reg_read(REG_SLOTS, value);
    check(value == meta[META_SLOTS], $sformatf("SLOTS reads %0d", value));
    reg_read(REG_CONTROL, value);
    check(value[0] == 1'b0, $sformatf("CONTROL reads %h after reset", value));
    reg_read(REG_STATUS, value);
    check(value[3:0] == 4'b0001, $sformatf("STATUS reads %h after the clear", value));
    reg_read(REG_BOX_X, value);
    check(value[19:0] == 20'd0, $sformatf("BOX_X reads %h after reset", value));

    // Write and read back every writable register
    for (int i = 0; i < 3; i++) begin
      box[i] = random_word();
      reg_write(REG_BOX_X + 16'(i), box[i], RING_DONE);
      reg_read(REG_BOX_X + 16'(i), value);
      check(value[19:0] == box[i][19:0], $sformatf("box register %0d holds %h", i, value));
    end
    reg_write(REG_COEFF_HIGH, 32'hFFFF_FFFE, RING_DONE);
    reg_read(REG_COEFF_HIGH, value);
    check(value[1:0] == 2'b10, $sformatf("COEFF_HIGH holds %h", value));
    reg_write(REG_CONTROL, 32'hFFFF_FFFF, RING_DONE);
    reg_read(REG_CONTROL, value);
    check(value == 32'd1, $sformatf("CONTROL holds run 1 and reads 0 in its unused bits (%h)", value));
    reg_read(REG_BOX_X + 16'd1, value);
    check(value == {12'd0, box[1][19:0]}, $sformatf("BOX_Y reads 0 in its unused bits (%h)", value));
    reg_read(REG_COEFF_HIGH, value);
    check(value == 32'd2, $sformatf("COEFF_HIGH reads 0 in its unused bits (%h)", value));
    reg_read(REG_STATUS, value);
    check(value[STATUS_IDLE] == 1'b0, $sformatf("STATUS %h is not idle while run is 1", value));

    // Refuse loads while running
    reg_write(REG_BOX_X, 32'h12345, RING_REFUSED);
    reg_write(REG_COEFF_BASE | 16'h0123, 32'hDEAD_BEEF, RING_REFUSED);
    reg_write(REG_CONTROL, 32'd0, RING_DONE);
    wait_status(STATUS_IDLE, 1'b1, 4);
    check(1'b1, "a stop after two refused loads went through and the engine became idle");
    reg_read(REG_BOX_X, value);
    check(value[19:0] == box[0][19:0], $sformatf("a refused box write changed nothing (BOX_X %h)", value));

    // Read and write unknown addresses
    for (int i = 0; i < 3; i++) begin
      logic [15:0] address;
      address = (i == 0) ? 16'h0007 : (i == 1) ? 16'h0016 : 16'h2000;
      reg_write(address, 32'hFFFF_FFFF, RING_DONE);
      reg_read(address, value);
      check(value == 32'd0, $sformatf("unknown address %h reads 0 after a write", address));
    end

    // Write read-only registers and use reserved ops
    reg_write(REG_ID, 32'h0, RING_DONE);
    reg_write(REG_SLOTS, 32'h0, RING_DONE);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, RING_DONE);
    reg_read(REG_ID, value);
    check(value == ENGINE_ID, "a write to ID is done and changes nothing");
    reg_read(REG_SLOTS, value);
    check(value == meta[META_SLOTS], "a write to SLOTS is done and changes nothing");
    ring_access(2'b10, REG_CONTROL, 32'd1, 0, status, value, lost);
    check(status == RING_DONE, $sformatf("a reserved op 10 ends with status %b", status));
    ring_access(2'b11, REG_BOX_X, 32'd5, 0, status, value, lost);
    check(status == RING_DONE, $sformatf("a reserved op 11 ends with status %b", status));
    reg_read(REG_CONTROL, value);
    check(value == 32'd0, "reserved ops changed nothing");
    reg_read(REG_BOX_X, value);
    check(value[19:0] == box[0][19:0], "reserved ops left BOX_X alone");
    reg_read(REG_COEFF_BASE | 16'h0345, value);
    check(value == 32'd0, "a read of a coefficient entry returns 0");

    // Pass a stray word where a header is expected
    ring_send(32'h7FFF_0001, WORD_PLAIN);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_cycles(RING_DELAY + 2);
    reg_read(REG_ID, value);
    check(value == ENGINE_ID, "a stray word passed unchanged and the next transaction works");

    // Space headers for the node
    for (int i = 0; i < 3; i++) begin
      gap = (i == 0) ? 2 : (i == 1) ? 7 : 8;
      written = random_word();
      ring_two_headers(gap, REG_BOX_X + 16'd1, written, first_status, second_status);
      reg_read(REG_BOX_X + 16'd1, value);
      if (gap < 8) begin
        check(first_status == RING_DONE && second_status == RING_NO_RESPONSE && value[19:0] == box[1][19:0],
              $sformatf("headers %0d cycles apart: %b then %b, and the second write was not performed", gap,
                        first_status, second_status));
      end else begin
        check(first_status == RING_DONE && second_status == RING_DONE && value[19:0] == written[19:0],
              $sformatf("headers %0d cycles apart: %b then %b, and both were performed", gap, first_status,
                        second_status));
        box[1] = written;
      end
    end

    // Send a data word a cycle late
    late = {1'b1, 2'b00, 5'd0, 2'b00, 6'd0, REG_ID};
    ring_late_write(REG_BOX_X + 16'd2, late, status);
    reg_read(REG_BOX_X + 16'd2, value);
    check((status == RING_DONE || status == RING_NO_RESPONSE)
          && (value[19:0] == box[2][19:0] || value[19:0] == late[19:0]),
          $sformatf("a late data word that looks like a header passed unchanged, status %b, BOX_Z %h", status,
                    value));
    box[2] = value;

    // Pass headers meant for later nodes
    for (int hop = 1; hop < 32; hop = hop + 15) begin
      ring_access(2'b00, REG_CONTROL, 32'd1, hop, status, value, lost);
    end
    ring_access(2'b01, REG_ID, 32'h0BAD_F00D, 1 + random_below(31), status, value, lost);
    reg_read(REG_CONTROL, value);
    check(value[0] == 1'b0, "headers with a hop count left the registers alone and passed with hop - 1");

    // Show a step in progress while lane 0 holds its records
    configure();
    reg_write(REG_CYCLES, 32'd0, RING_DONE);
    lane_stop[0] = lane_next[0];
    run_start = cycle;
    set_run(1'b1);
    run_stop = ring_status_core_cycle;
    reg_read(REG_STATUS, value);
    check(value[STATUS_STEP] == 1'b0, $sformatf("STATUS %h shows no step before any end-of-step record", value));
    lanes_enabled = 1'b1;
    core_cycles(200);
    reg_read(REG_STATUS, value);
    check(value[STATUS_STEP] == 1'b1 && value[STATUS_DRAINING] == 1'b0,
          $sformatf("STATUS %h shows a step in progress while lane 0 holds its records", value));

    // Hold the drain with export_ready and stop
    export_hold = 1'b1;
    lane_stop[0] = int'(meta[META_LANE_START] + meta[META_LANE_COUNT]);
    core_cycles(200);
    low = cycle;
    set_run(1'b0);
    high = ring_status_core_cycle;
    reg_read(REG_STATUS, value);
    check(value[STATUS_DRAINING] == 1'b1 && value[STATUS_IDLE] == 1'b0,
          $sformatf("STATUS %h shows a drain held by export_ready while run is 0", value));
    reg_write(REG_COEFF_BASE | 16'h0ABC, 32'h1, RING_REFUSED);
    reg_write(REG_BOX_X + 16'd1, 32'h1, RING_REFUSED);
    reg_read(REG_CYCLES, value);
    check(longint'(value) >= low - run_stop && longint'(value) <= high - run_start,
          $sformatf("CYCLES %0d lies within %0d..%0d", value, low - run_stop, high - run_start));
    export_hold = 1'b0;
    wait_steps(int'(meta[META_STEPS]), 60000);
    check_lanes_settled();
    check_idle();
    check_counters();

    // Clear each counter alone
    // Pass no array element as a task output, which crashes Icarus
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_PAIRS + 16'(i), value);
      counts[i] = value;
    end
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_PAIRS + 16'(i), random_word(), RING_DONE);
      reg_read(REG_PAIRS + 16'(i), value);
      check(value == 32'd0, $sformatf("counter %h reads 0 after its clear", REG_PAIRS + 16'(i)));
      next = (i + 1) % 6;
      reg_read(REG_PAIRS + 16'(next), value);
      if (i < 5 && value != counts[next]) begin
        fail($sformatf("counter %h changed from %0d to %0d when counter %h was cleared", REG_PAIRS + 16'(next),
                       counts[next], value, REG_PAIRS + 16'(i)));
      end
    end
    reg_write(REG_BOX_X + 16'd1, meta[META_BOX + 1], RING_DONE);
    reg_write(REG_COEFF_BASE | 16'h0ABC, 32'h1, RING_DONE);
    check(1'b1, "loads are accepted once idle");

    // Stop the core clock to see a transaction go unanswered
    core_clock_stopped = 1'b1;
    ring_access(2'b01, REG_ID, 32'd0, 0, status, value, lost);
    check(status == RING_NO_RESPONSE, $sformatf("a read with the core clock stopped ends with status %b", status));
    core_clock_stopped = 1'b0;
    ring_cycles(12);
    reg_read(REG_ID, value);
    check(value == ENGINE_ID, "the ring answers again once the core clock runs");
    ring_access(2'b01, REG_STATUS, 32'd0, 0, status, value, lost);
    check(status == RING_DONE && value[0] == 1'b1, $sformatf("STATUS %h after the stopped clock", value));
  endtask

  // Core reset while the scatter holds the tiles, then a full step
  task automatic test_core_reset();
    logic [1:0] status;
    logic [31:0] value;
    bit lost;
    int pulses_before [LANES];
    int window;
    int window_credits;
    int lane_window;
    int held_lanes;
    bit all_queued;
    set_reaction(1);
    load_case("core_reset");
    power_up();
    configure();
    for (int k = 0; k < LANES; k++) begin
      lane_stop[k] = int'(meta[META_LANE_START + k] + meta[META_LANE_BEFORE + k]);
    end
    set_run(1'b1);
    lanes_enabled = 1'b1;
    core_cycles(100 + random_below(100));

    // Expect the crowded owner bank, not the coefficient banks, to hold the tiles
    reg_read(REG_CONFLICTS, value);
    check(value == 0, $sformatf("CONFLICTS %0d before the reset, with every lane on one coefficient entry", value));
    reg_read(REG_SCATTER_STALLS, value);
    check(value != 0, $sformatf("SCATTER_STALLS %0d before the reset, with every lane on owner bank 6", value));

    // Count the credits of the last cycles before the reset
    // The crowded owner bank takes one record a cycle, so lanes whose tiles it stops get about one credit a
    // cycle between them, where lanes that nothing holds get one each. Two a cycle is the most allowed.
    for (int k = 0; k < LANES; k++) begin
      pulses_before[k] = credit_pulses[k];
    end
    window = 48 + random_below(32);
    core_cycles(window);
    window_credits = 0;
    held_lanes = 0;
    all_queued = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      lane_window = credit_pulses[k] - pulses_before[k];
      window_credits = window_credits + lane_window;
      if (lane_window <= window / 4) begin
        held_lanes = held_lanes + 1;
      end
      if (lane_next[k] >= lane_stop[k]) begin
        all_queued = 1'b0;
      end
    end
    check(window_credits <= 2 * window && held_lanes >= LANES / 2,
          $sformatf("%0d credits in the %0d cycles before the reset, %0d lanes below a quarter of full rate",
                    window_credits, window, held_lanes));
    check(all_queued, "every lane still had records to send when the reset came");

    // Assert the core reset on the held tiles
    $display("[%0t] core reset with the tiles held by the scatter, %0d records sent on lane 0", $time,
             records_sent[0]);
    junk_in_reset = 1'b1;
    core_rst_n = 1'b0;
    ring_cycles(6);

    // Expect refusals while the core is in reset
    ring_access(2'b01, REG_ID, 32'd0, 0, status, value, lost);
    check(status == RING_REFUSED, $sformatf("a read during core reset ends with status %b", status));
    ring_access(2'b00, REG_CONTROL, 32'd1, 0, status, value, lost);
    check(status == RING_REFUSED, $sformatf("a write during core reset ends with status %b", status));
    core_cycles(3);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    junk_until_cycle = cycle + CLEAR_CYCLES;
    for (int k = 0; k < LANES; k++) begin
      first_pulse_cycle[k] = -1;
      lane_first_send[k] = -1;
      lane_next[k] = int'(meta[META_LANE_START + k] + meta[META_LANE_BEFORE + k]);
      lane_stop[k] = int'(meta[META_LANE_START + k] + meta[META_LANE_COUNT + k]);
    end
    set_reaction(0);

    // Read STATUS during the owner clear
    ring_cycles(4);
    ring_access(2'b01, REG_STATUS, 32'd0, 0, status, value, lost);
    if (ring_status_core_cycle - core_release_cycle < CLEAR_CYCLES) begin
      check(status == RING_DONE && value[STATUS_CLEARING] == 1'b1 && value[STATUS_IDLE] == 1'b0,
            $sformatf("STATUS %h (status %b) shows the clear %0d cycles after the core reset", value, status,
                      ring_status_core_cycle - core_release_cycle));
    end else begin
      $display("  STATUS read came back %0d cycles after the core reset, too late to see the clear",
               ring_status_core_cycle - core_release_cycle);
    end
    wait_credits();
    check(1'b1, $sformatf("credits followed edge %0d after the core reset, six in a row on every lane",
                           clear_latency));
    core_cycles(4);
    for (int k = 0; k < LANES; k++) begin
      check(lane_first_send[k] == first_pulse_cycle[k],
            $sformatf("lane %0d sent its first record in the cycle of its first credit (%0d, credit %0d)", k,
                      lane_first_send[k], first_pulse_cycle[k]));
    end

    // Expect reset registers and kept coefficients
    reg_read(REG_CONTROL, value);
    check(value[0] == 1'b0, "CONTROL is 0 after the core reset");
    reg_read(REG_BOX_X, value);
    check(value[19:0] == 20'd0, "BOX_X is 0 after the core reset");
    reg_read(REG_PAIRS, value);
    check(value == 32'd0, "PAIRS is 0 after the core reset");
    reg_read(REG_STATUS, value);
    check(value[3:0] == 4'b0001, $sformatf("STATUS %h: idle with records queued", value));
    reg_write(REG_BOX_X, meta[META_BOX], RING_DONE);
    reg_write(REG_BOX_X + 16'd1, meta[META_BOX + 1], RING_DONE);
    reg_write(REG_BOX_X + 16'd2, meta[META_BOX + 2], RING_DONE);
    set_run(1'b1);
    wait_steps(int'(meta[META_STEPS]), 60000);
    check_lanes_settled();
    set_run(1'b0);
    check_counters();
    check_idle();
  endtask

  // Ring resets across a write while idle, then in mid-transaction while traffic runs
  task automatic test_ring_reset();
    logic [1:0] status;
    logic [31:0] value;
    bit lost;
    real fall_ns;
    set_reaction(1);
    for (int k = 0; k < LANES; k++) begin
      lane_gap_percent[k] = 65;
    end
    load_case("ring_reset");
    power_up();
    configure();

    // Write COEFF_HIGH across ring resets that fall before the header or the data word is taken
    for (int attempt = 0; attempt < 6; attempt++) begin
      if (attempt < 3) begin
        fall_ns = 0.5 + 1.9 * real'(attempt) + real'(random_below(50)) / 100.0;
      end else begin
        fall_ns = 5.3 + 4.4 * real'(attempt - 3) + real'(random_below(50)) / 100.0;
      end
      ring_write_under_reset(fall_ns, 4 + attempt % 3);
    end
    set_run(1'b1);
    lanes_enabled = 1'b1;
    core_cycles(100);
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          ring_access(2'b01, REG_PAIRS, 32'd0, 0, status, value, lost);
        end
        begin
          ring_cycles(1 + round);
          $display("[%0t] ring reset %0d ring cycles into a transaction", $time, round + 1);
          ring_reset(6 + random_below(3));
        end
      join
      check(lost, "the transaction in flight was forgotten by the ring reset");
      ring_after_reset();
      reg_read(REG_CONTROL, value);
      check(value[0] == 1'b1, "the first ring access after the ring reset reads CONTROL still 1");
      reg_read(REG_BOX_X + 16'd2, value);
      check(value == meta[META_BOX + 2], "the box lengths survived the ring reset");
    end
    check(lane_next[0] < lane_stop[0], $sformatf("lane 0 still had %0d records to send after the ring resets",
                                                 lane_stop[0] - lane_next[0]));
    wait_steps(int'(meta[META_STEPS]), 60000);
    check_lanes_settled();
    set_run(1'b0);
    check_counters();
    check_idle();
  endtask

  // Name a sweep transaction
  function automatic string sweep_name(int kind);
    case (kind)
      SWEEP_WRITE_HIGH: return "write COEFF_HIGH";
      SWEEP_READ_HIGH: return "read COEFF_HIGH";
      SWEEP_READ_ID: return "read ID";
      SWEEP_CLEAR_CYCLES: return "clear CYCLES";
      SWEEP_WRITE_BOX: return "write BOX_X";
      default: return "write CONTROL";
    endcase
  endfunction

  // Run one transaction with resets placed around it and judge every outcome
  // The resets start from the ring negedge one cycle before the header is driven: a core reset after a
  // number of core cycles, a ring reset after a number of ring cycles and a phase.
  task automatic sweep_point(int mode, int kind, int place, real phase_ns);
    logic [1:0] op;
    logic [15:0] address;
    logic [15:0] target;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] control;
    logic [1:0] status;
    realtime header_edge;
    realtime data_edge;
    realtime status_time;
    realtime readback_edge;
    realtime fall;
    bit header_back;
    bit value_back;
    bit core_hit;
    bit ring_hit;
    bit launched;
    bit answered_before;
    bit in_flight;
    bit refusable;
    bit old_allowed;
    bit new_allowed;
    bit status_ok;
    real cycles_apart;
    string where;
    string allowed;

    // Give the register a value that differs from its reset value and from the one written
    core_hit = (mode != SWEEP_RING);
    ring_hit = (mode != SWEEP_CORE);
    if (core_hit && model_high == 2'd0 && kind != SWEEP_WRITE_CONTROL) begin
      written = random_word();
      model_high = 2'(1 + random_below(3));
      reg_write(REG_COEFF_HIGH, {written[31:2], model_high}, RING_DONE);
    end

    // Pick the transaction
    data = random_word();
    target = REG_COEFF_HIGH;
    previous = {30'd0, model_high};
    written = previous;
    case (kind)
      SWEEP_WRITE_HIGH: begin
        op = 2'b00;
        address = REG_COEFF_HIGH;
        written = {30'd0, model_high + 2'(1 + random_below(3))};
        while (core_hit && written == 32'd0) begin
          written = {30'd0, model_high + 2'(1 + random_below(3))};
        end
        data = {data[31:2], written[1:0]};
      end
      SWEEP_READ_HIGH: begin
        op = 2'b01;
        address = REG_COEFF_HIGH;
      end
      SWEEP_READ_ID: begin
        op = 2'b01;
        address = REG_ID;
      end
      SWEEP_CLEAR_CYCLES: begin
        op = 2'b00;
        address = REG_CYCLES;
        target = REG_CYCLES;
      end
      SWEEP_WRITE_BOX: begin
        op = 2'b00;
        address = REG_BOX_X;
        target = REG_BOX_X;
        previous = {12'd0, model_box};
        written = {12'd0, model_box ^ 20'(1 + random_below(1000))};
        data = {data[31:20], written[19:0]};
      end
      default: begin
        op = 2'b00;
        address = REG_CONTROL;
        target = REG_CONTROL;
        previous = {31'd0, model_run};
        written = {31'd0, !model_run};
        data = {data[31:1], written[0]};
      end
    endcase

    // Run it with the resets placed around it
    @(negedge ring_clk);
    fork
      watched_access(op, address, data, header_edge, header_back, status, status_time, value_back, value);
      begin
        if (mode == SWEEP_CORE) begin
          core_cycles(place);
          core_reset_for(8);
        end else begin
          #(real'(place) * ring_period_ns + phase_ns);
          if (mode == SWEEP_BOTH) begin
            fork
              core_reset_for(8);
              ring_reset_for(4);
            join
          end else begin
            ring_reset_for(4);
          end
        end
      end
    join
    data_edge = header_edge + ring_period_ns;
    fall = core_hit ? core_fall_time : ring_fall_time;
    sweep_points = sweep_points + 1;
    where = $sformatf("%0s falls %0.2f ns after the header's edge", mode == SWEEP_RING ? "ring reset"
                      : mode == SWEEP_CORE ? "core reset" : "both resets", fall - header_edge);
    $display("[%0t] point %0d: %0s (%h), %0s: %0s", $time, sweep_points, sweep_name(kind), data, where,
             header_back ? $sformatf("status %b", status) : "no status back");

    // Work out what the rules allow
    // The node takes no word from the fall of ring_rst_n on. A header taken up to 3 ring_clk cycles after
    // core_rst_n falls counts as a transaction in flight at the core reset, which can be performed again
    // after it; a header whose status was set before the core reset fell was not met by it. The monitor sees
    // a word half a cycle after the edge that put it out.
    launched = !ring_hit || ((op == 2'b00 ? data_edge : header_edge) < ring_fall_time);
    answered_before = header_back && status_time - ring_period_ns / 2.0 < core_fall_time;
    in_flight = core_hit && launched && header_edge < core_fall_time + 3.0 * ring_period_ns && !answered_before;
    refusable = core_hit && header_edge >= core_fall_time && header_edge <= core_rise_time + 4.0 * ring_period_ns;

    // Judge the status
    if (header_back) begin
      if (kind == SWEEP_WRITE_BOX) begin
        status_ok = (status == RING_REFUSED) || (in_flight && status == RING_NO_RESPONSE);
      end else begin
        status_ok = (status == RING_DONE) || (refusable && status == RING_REFUSED)
                 || (in_flight && status == RING_NO_RESPONSE);
      end
      check(status_ok, $sformatf("point %0d: status %b allowed (refusal %0s, in flight %0s)", sweep_points,
                                 status, refusable ? "allowed" : "not allowed", in_flight ? "yes" : "no"));
    end

    // Judge the value read
    if (value_back && status == RING_DONE) begin
      if (kind == SWEEP_READ_ID) begin
        check(value == ENGINE_ID, $sformatf("point %0d: ID read as %h", sweep_points, value));
      end else if (kind == SWEEP_READ_HIGH) begin
        old_allowed = !core_hit || header_edge < core_fall_time;
        new_allowed = core_hit && !answered_before;
        check((old_allowed && value == previous) || (new_allowed && value == 32'd0),
              $sformatf("point %0d: COEFF_HIGH read as %0d, from %0d before the reset (%0s) or 0 after it (%0s)",
                        sweep_points, value, previous, old_allowed ? "allowed" : "not allowed",
                        new_allowed ? "allowed" : "not allowed"));
      end
    end

    // Read back the register after the resets
    if (ring_hit) begin
      ring_after_reset();
    end
    if (mode == SWEEP_RING && sweep_points % 3 == 1) begin
      checked_read(REG_CONTROL, 1'b0, 1'b0, control, readback_edge);
      check(control == {31'd0, model_run}, $sformatf("point %0d: CONTROL reads %h after a ring reset alone",
                                                    sweep_points, control));
    end
    checked_read(target, core_hit, in_flight && mode == SWEEP_CORE, readback, readback_edge);

    // Judge the register against the rules
    // Without a core reset the register keeps its value unless the write was taken, and a write that came
    // back done was performed. A core reset returns it to 0, and a write in flight may take effect again.
    if (kind == SWEEP_CLEAR_CYCLES) begin
      cycles_apart = (readback_edge - data_edge) / period_ns;
      if (header_back && status == RING_DONE) begin
        check(real'(readback) >= cycles_apart - 4.0 && real'(readback) <= cycles_apart + 3.0,
              $sformatf("point %0d: CYCLES %0d, cleared once %0.1f core cycles before the read", sweep_points,
                        readback, cycles_apart));
      end else begin
        check(real'(readback) >= cycles_apart - 4.0,
              $sformatf("point %0d: CYCLES %0d, cleared at most once, no later than %0.1f cycles before the read",
                        sweep_points, readback, cycles_apart));
      end
    end else begin
      if (!core_hit) begin
        new_allowed = launched && op == 2'b00 && kind != SWEEP_WRITE_BOX;
        old_allowed = !new_allowed || !(header_back && status == RING_DONE);
        allowed = old_allowed ? $sformatf("the %h it held", previous) : "";
        if (old_allowed && new_allowed) begin
          allowed = {allowed, " or "};
        end
        if (new_allowed) begin
          allowed = {allowed, $sformatf("the %h written", written)};
        end
        check((old_allowed && readback == previous) || (new_allowed && readback == written),
              $sformatf("point %0d: %h reads %h after a ring reset alone, which allows %0s", sweep_points, target,
                        readback, allowed));
      end else begin
        new_allowed = op == 2'b00 && launched && !answered_before && !(header_back && status == RING_REFUSED);
        check(readback == 32'd0 || (new_allowed && readback == written),
              $sformatf("point %0d: %h reads %h after the core reset, which allows 0%0s (it held %h)", sweep_points,
                        target, readback, new_allowed ? $sformatf(" or the %h written", written) : "", previous));
      end
    end

    // Follow the register
    if (target == REG_COEFF_HIGH) begin
      model_high = readback[1:0];
    end else if (target == REG_CONTROL) begin
      model_run = readback[0];
    end
    if (core_hit) begin
      model_box = '0;
      if (target != REG_CONTROL) begin
        model_run = 1'b0;
      end
      if (target != REG_COEFF_HIGH) begin
        model_high = 2'd0;
      end
      wait_credits();
    end
    for (int k = 0; k < LANES; k++) begin
      if (lane_next[k] >= lane_stop[k]) begin
        lane_next[k] = int'(meta[META_LANE_START + k]);
      end
    end
  endtask

  // Resets at their minimum lengths at every phase of a transfer
  task automatic test_reset_min();
    logic [31:0] value;
    logic [1:0] status;
    realtime header_edge;
    realtime status_time;
    realtime readback_edge;
    bit header_back;
    bit value_back;
    real cycles_apart;
    int kind;
    set_reaction(0);
    load_case("reset_min");
    power_up();
    configure();
    for (int k = 0; k < LANES; k++) begin
      lane_stop[k] = int'(meta[META_LANE_START + k] + meta[META_LANE_BEFORE + k]);
    end

    // Time a read of CYCLES from the write that starts dispatch
    // The write is performed whether the register block performs it once or more, so the count read back
    // shows how late the read's value was taken, which the sweep's bounds on CYCLES rely on.
    watched_access(2'b00, REG_CONTROL, 32'd1, header_edge, header_back, status, status_time, value_back, value);
    checked_read(REG_CYCLES, 1'b0, 1'b0, value, readback_edge);
    cycles_apart = (readback_edge - header_edge - ring_period_ns) / period_ns;
    check(status == RING_DONE && real'(value) >= cycles_apart - 4.0 && real'(value) <= cycles_apart + 3.0,
          $sformatf("CYCLES reads %0d, %0.1f core cycles after the write that set run (status %b)", value,
                    cycles_apart, status));
    lanes_enabled = 1'b1;
    core_cycles(100);
    reg_read(REG_COEFF_HIGH, value);
    model_high = value[1:0];
    model_run = 1'b1;
    model_box = meta[META_BOX][19:0];

    // Sweep ring resets alone in ring cycles, before and after the edge of each cycle
    $display("[%0t] ring resets of 4 cycles alone, from the cycle before the header on", $time);
    for (int place = 0; place < 20; place++) begin
      if (place < 6) begin
        sweep_point(SWEEP_RING, SWEEP_WRITE_HIGH, place / 2, place % 2 == 0 ? 2.0 : 7.0);
        sweep_point(SWEEP_RING, SWEEP_CLEAR_CYCLES, place / 2, place % 2 == 0 ? 2.0 : 7.0);
      end else begin
        case (place % 5)
          0: kind = SWEEP_WRITE_HIGH;
          1: kind = SWEEP_READ_HIGH;
          2: kind = SWEEP_CLEAR_CYCLES;
          3: kind = SWEEP_WRITE_BOX;
          default: kind = SWEEP_READ_ID;
        endcase
        sweep_point(SWEEP_RING, kind, place / 2, place % 2 == 0 ? 2.0 : 7.0);
      end
    end

    // Sweep core resets alone in core cycles
    $display("[%0t] core resets of 8 cycles alone, from the cycle before the header on", $time);
    for (int place = 0; place < SWEEP_CORE_CYCLES; place++) begin
      if (place % 2 == 0) begin
        kind = SWEEP_WRITE_HIGH;
      end else begin
        case ((place / 2) % 3)
          0: kind = SWEEP_READ_HIGH;
          1: kind = SWEEP_WRITE_CONTROL;
          default: kind = SWEEP_READ_ID;
        endcase
      end
      sweep_point(SWEEP_CORE, kind, place, 0.0);
    end

    // Sweep both resets together in ring cycles
    $display("[%0t] both resets together at their minimum lengths", $time);
    for (int place = 0; place < 20; place++) begin
      if (place < 6) begin
        kind = SWEEP_WRITE_HIGH;
      end else begin
        case (place % 4)
          0: kind = SWEEP_WRITE_CONTROL;
          1: kind = SWEEP_READ_HIGH;
          2: kind = SWEEP_WRITE_HIGH;
          default: kind = SWEEP_READ_ID;
        endcase
      end
      sweep_point(SWEEP_BOTH, kind, place / 2, place % 2 == 0 ? 2.0 : 7.0);
    end
    $display("[%0t] %0d sweep points judged", $time, sweep_points);

    // Finish with both resets and one full step
    lanes_enabled = 1'b0;
    fork
      core_reset(8);
      ring_reset(4);
    join
    ring_after_reset();
    read_after_both_resets();
    for (int k = 0; k < LANES; k++) begin
      lane_next[k] = int'(meta[META_LANE_START + k] + meta[META_LANE_BEFORE + k]);
      lane_stop[k] = int'(meta[META_LANE_START + k] + meta[META_LANE_COUNT + k]);
    end
    lanes_enabled = 1'b1;
    wait_credits();
    reg_read(REG_CONTROL, value);
    check(value == 32'd0, "CONTROL is 0 after both resets");
    reg_write(REG_BOX_X, meta[META_BOX], RING_DONE);
    reg_write(REG_BOX_X + 16'd1, meta[META_BOX + 1], RING_DONE);
    reg_write(REG_BOX_X + 16'd2, meta[META_BOX + 2], RING_DONE);
    set_run(1'b1);
    wait_steps(int'(meta[META_STEPS]), 60000);
    check_lanes_settled();
    set_run(1'b0);
    check_counters();
    check_idle();
  endtask

  // Read ID from the first ring cycle after both resets until the node sees the core
  task automatic read_after_both_resets();
    logic [1:0] status;
    logic [31:0] value;
    bit lost;
    int refusals;
    refusals = 0;
    ring_access(2'b01, REG_ID, 32'd0, 0, status, value, lost);
    while (status == RING_REFUSED && refusals < 3) begin
      refusals = refusals + 1;
      ring_access(2'b01, REG_ID, 32'd0, 0, status, value, lost);
    end
    check(status == RING_DONE && value == ENGINE_ID,
          $sformatf("ID read from the first ring cycle after both resets, after %0d refusals", refusals));
  endtask

  // Load coefficients with the lane queues full
  task automatic test_load_stopped();
    logic [31:0] value;
    set_reaction(0);
    load_case("load_stopped");
    power_up();
    lanes_enabled = 1'b1;
    core_cycles(40);
    for (int k = 0; k < LANES; k++) begin
      check(lane_credits[k] == 0 && records_sent[k] == CREDITS,
            $sformatf("lane %0d filled its queue with %0d records while stopped", k, records_sent[k]));
    end
    reg_read(REG_STATUS, value);
    check(value[STATUS_IDLE] == 1'b1, $sformatf("STATUS %h is idle with the lane queues full", value));

    // Send one more record on every lane without a credit, which the full queue must lose
    for (int k = 0; k < LANES; k++) begin
      extra_sends[k] = 1;
    end
    core_cycles(4);
    configure();
    set_run(1'b1);
    wait_steps(int'(meta[META_STEPS]), 60000);
    check_lanes_settled();
    set_run(1'b0);
    check_counters();
    check_idle();
  endtask

  // Hold both resets from power-up at their minimum lengths and release the core first
  task automatic power_up_minimum();
    $display("[%0t] both resets held at their minimum lengths, core_rst_n released first", $time);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    junk_in_reset = 1'b1;
    fork
      begin
        core_cycles(8);
        core_rst_n = 1'b1;
        core_rise_time = $realtime;
        core_release_cycle = cycle;
        junk_until_cycle = cycle + CLEAR_CYCLES;
        for (int k = 0; k < LANES; k++) begin
          first_pulse_cycle[k] = -1;
          lane_first_send[k] = -1;
        end
      end
      begin
        ring_cycles(4);
        ring_rst_n = 1'b1;
        ring_rise_time = $realtime;
        ring_release_cycle = ring_cycle;
      end
    join
    ring_after_reset();
    read_after_both_resets();
  endtask

  // Check that power-up left CONTROL and COEFF_HIGH at their reset values
  task automatic check_reset_values(string after);
    logic [31:0] value;
    reg_read(REG_CONTROL, value);
    check(value == 32'd0, $sformatf("CONTROL reads %h after %s", value, after));
    reg_read(REG_COEFF_HIGH, value);
    check(value == 32'd0, $sformatf("COEFF_HIGH reads %h after %s", value, after));
  endtask

`ifdef RTL_PROBES
  // Internal assertions on the register handshake
  // They name RTL signals, which a netlist does not keep, so only a build with RTL_PROBES has them.
  localparam bit PROBES = 1'b1;
  int core_edges_since_rise = 0;
  bit perform_reported = 1'b0;
  bit response_holding = 1'b0;
  logic [33:0] response_held;
  realtime acknowledge_low_since = -1.0;
  logic acknowledge_before = 1'b1;

  // Perform nothing from the fall of core_rst_n to the fourth edge after it rises
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_edges_since_rise = 0;
    end else if (core_edges_since_rise < 1000) begin
      core_edges_since_rise = core_edges_since_rise + 1;
    end
    if (core_edges_since_rise > 4) begin
      perform_reported = 1'b0;
    end else if (dut.u_registers.perform === 1'b1 && !perform_reported) begin
      perform_reported = 1'b1;
      fail($sformatf("the register block performed a request %0s (address %h)",
                     core_edges_since_rise == 0 ? "while core_rst_n was low"
                     : $sformatf("at edge %0d after core_rst_n rose, before the reset ended", core_edges_since_rise),
                     dut.u_ring_node.request_address));
    end
  end

  // Hold the response from the acknowledge's rise until the core has seen the request low
  // After a core reset clears the acknowledge, the node's synchronizer can still show it for two ring_clk
  // periods, so the hold also ends once the acknowledge has been low that long.
  always @(negedge core_clk) begin
    logic acknowledge_now;
    logic [33:0] response_now;
    acknowledge_now = dut.u_registers.acknowledge;
    response_now = {dut.u_registers.response_status, dut.u_registers.response_data};
    if (response_holding) begin
      if (response_now !== response_held) begin
        fail($sformatf("response changed from %h to %h before the core saw the request low", response_held,
                       response_now));
        response_holding = 1'b0;
      end else if (dut.u_registers.request_seen !== 1'b1) begin
        response_holding = 1'b0;
      end else if (acknowledge_now !== 1'b1) begin
        if (acknowledge_low_since < 0.0) begin
          acknowledge_low_since = $realtime;
        end else if ($realtime - acknowledge_low_since >= 2.0 * ring_period_ns) begin
          response_holding = 1'b0;
        end
      end else begin
        acknowledge_low_since = -1.0;
      end
    end
    if (!response_holding && acknowledge_now === 1'b1 && acknowledge_before === 1'b0) begin
      response_holding = 1'b1;
      response_held = response_now;
      acknowledge_low_since = -1.0;
    end
    acknowledge_before = acknowledge_now;
  end

  // Keep the request fields while the core's synchronizer holds the request
  // A field may change only at the edge that raises the request.
  always @(posedge ring_clk) begin
    logic request_before;
    logic [48:0] fields_before;
    logic [48:0] fields_after;
    logic seen;
    request_before = dut.u_ring_node.request;
    fields_before = {dut.u_ring_node.request_write, dut.u_ring_node.request_address, dut.u_ring_node.request_data};
    seen = dut.u_registers.u_request_sync.first_stage[0] | dut.u_registers.request_seen;
    #0.001;
    fields_after = {dut.u_ring_node.request_write, dut.u_ring_node.request_address, dut.u_ring_node.request_data};
    if (seen === 1'b1 && fields_after !== fields_before && !(dut.u_ring_node.request === 1'b1 && request_before === 1'b0)) begin
      fail($sformatf("request fields changed from %h to %h while the core could see the request", fields_before,
                     fields_after));
    end
  end

  // Leave an open write in the node as power-up might
  task automatic open_write(logic [15:0] address, logic [31:0] data);
    $display("[%0t] the node holds an open write of %h to %h", $time, data, address);
    force dut.u_ring_node.request = 1'b1;
    force dut.u_ring_node.request_write = 1'b1;
    force dut.u_ring_node.request_address = address;
    force dut.u_ring_node.request_data = data;
    #0.001;
    release dut.u_ring_node.request;
    release dut.u_ring_node.request_write;
    release dut.u_ring_node.request_address;
    release dut.u_ring_node.request_data;
  endtask
`else
  localparam bit PROBES = 1'b0;

  task automatic open_write(logic [15:0] address, logic [31:0] data);
    fail("this run sets the node's request at power-up, which needs a build with RTL_PROBES");
    finish_run();
  endtask
`endif

  // Power-up with the node holding an open write
  // Run it with seed 7: its ring_clk phase puts the first ring edge after the end of the minimum core reset,
  // so the core domain can take a request that the node has not yet cleared. The second power-up shows it at
  // any phase, since the released synchronizer takes three ring edges to reset the node.
  task automatic test_power_up_request();
    logic [31:0] value;
    set_reaction(1);
    $display("first ring_clk edge at %0.3f ns", ring_phase_ns + ring_period_ns / 2.0);
    open_write(REG_CONTROL, 32'd1);
    power_up_minimum();
    check_reset_values("power-up with an open write of 1 to CONTROL");

    // Power up again with an open write to COEFF_HIGH
    // Stopping both clocks leaves the reset synchronizers released, as power-up may.
    reg_write(REG_COEFF_HIGH, 32'd1, RING_DONE);
    ring_cycles(2);
    core_clock_stopped = 1'b1;
    ring_clock_stopped = 1'b1;
    #(20.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(1.0);
    open_write(REG_COEFF_HIGH, 32'h0000_0003);
    #(1.0);
    core_clock_stopped = 1'b0;
    ring_clock_stopped = 1'b0;
    power_up_minimum();
    check_reset_values("a second power-up with an open write of 3 to COEFF_HIGH");
    wait_credits();
    reg_read(REG_ID, value);
    check(value == ENGINE_ID, "the ring works after both power-ups");
  endtask

  // Stop a run that never ends
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 400;
    end
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: the run took more than %0d us", limit_us));
    finish_run();
  end

  // Pick and run the test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end
    #(0.01);
    $display("test %s, seed %0d, core_clk period %0.4f ns, ring_clk period %0.1f ns, ring phase %0.3f ns",
             test_name, seed, period_ns, ring_period_ns, ring_phase_ns);
    $display("internal handshake assertions: %0s", PROBES ? "evaluated (RTL_PROBES)" : "not evaluated in this build");
    // Compare strings with == because Icarus cannot run a case on a string
    if (test_name == "workload") begin
      test_workload();
    end else if (test_name == "random") begin
      test_random();
    end else if (test_name == "restraint") begin
      test_restraint();
    end else if (test_name == "slots") begin
      test_slots();
    end else if (test_name == "owner_row") begin
      test_owner_row();
    end else if (test_name == "scatter") begin
      test_scatter();
    end else if (test_name == "ring") begin
      test_ring();
    end else if (test_name == "core_reset") begin
      test_core_reset();
    end else if (test_name == "ring_reset") begin
      test_ring_reset();
    end else if (test_name == "reset_min") begin
      test_reset_min();
    end else if (test_name == "load_stopped") begin
      test_load_stopped();
    end else if (test_name == "power_up_request") begin
      test_power_up_request();
    end else begin
      fail({"unknown test ", test_name});
    end
    finish_run();
  end

endmodule
