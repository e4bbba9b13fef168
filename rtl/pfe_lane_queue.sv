// Pair-lane input queue

module pfe_lane_queue
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   credit_start,
  input  logic                   lane_valid,
  input  logic [RECORD_BITS-1:0] lane_data,
  output logic                   lane_credit,

  output logic                   head_valid,
  output logic [RECORD_BITS-1:0] head_record,
  input  logic                   head_ready,
  input  logic                   body_select,
  output logic [RECORD_BITS-1:0] head_body
);

  localparam int DEPTH = LANE_CREDITS;

  logic                   open;
  logic [2:0]             count;
  logic [DEPTH-1:0]       write_pointer;
  logic [DEPTH-1:0]       read_pointer;
  logic [DEPTH-1:0]       entry_load;
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0][RECORD_BITS-1:0] selected;
  logic                   push;
  logic                   head_leave;
  logic [2:0]             credits_owed;
  logic                   credit_pulse;

  // accept only after the owner clear has opened the lane
  assign push = open && lane_valid && (count != 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (credit_start) begin
      open <= 1'b1;
    end
  end

  // track pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (head_leave) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + 3'(push) - 3'(head_leave);
    end
  end

  // Store records, one gated group per entry. The entry under the write
  // pointer takes the lane's data at every edge while the lane is open and
  // not full, whether or not a record is offered, so that the gate's enable
  // comes from registers only; the pointer and the count move only on a
  // push, so an entry taken without one is never read as a record. With
  // lane_valid in the enable, its port budget left the gate 16.8 ps short
  // before any logic, since the gate's clock comes before the mean edge
  // (run 025).
  assign entry_load = (open && (count != 3'(DEPTH))) ? write_pointer : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    pfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [RECORD_BITS-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= lane_data;
    end

    assign selected[i] = entry & {RECORD_BITS{read_pointer[i]}};
  end

  // select the head
  always_comb begin
    head_record = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_record = head_record | selected[i];
    end
  end

  assign head_valid = (count != 3'd0);

  // leave for a free head place
  assign head_leave = head_valid && head_ready;

  // Hold the records of the dispatch's two head places here, loaded as a
  // record leaves the queue. In the dispatch, global placement drew the head
  // registers of the far lanes up to 400 um east along the band toward their
  // tiles, away from the logic that enables them (run 026); here they stay in
  // the lane queues' region at the west edge. The place pointer follows the
  // dispatch's write pointer, and the dispatch's read pointer selects the head.
  logic                               body_place;
  logic [1:0][RECORD_BITS-1:0]        body;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_place <= 1'b0;
    end else if (head_leave) begin
      body_place <= !body_place;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_body
    logic                   body_clk;
    logic [RECORD_BITS-1:0] record;

    pfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_leave && (body_place == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (body_clk)
    );

    always_ff @(posedge body_clk) begin
      record <= head_record & TILE_FIELDS;
    end

    assign body[p] = record;
  end

  assign head_body = body[body_select];

  // return credits, six after the clear and one per record that leaves
  assign credit_pulse = (credits_owed != 3'd0) || head_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 3'd0;
      lane_credit <= 1'b0;
    end else begin
      if (credit_start) begin
        credits_owed <= 3'(LANE_CREDITS);
      end else begin
        credits_owed <= credits_owed + 3'(head_leave) - 3'(credit_pulse);
      end
      lane_credit <= credit_pulse;
    end
  end

endmodule
