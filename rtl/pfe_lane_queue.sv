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
  output logic [RECORD_BITS-1:0] head_body,
  input  logic                   head_leave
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

  // Hold the dispatch head's record here, loaded as the head leaves the
  // queue. In the dispatch, global placement drew the head registers of the
  // far lanes up to 400 um east along the band toward their tiles, away
  // from the choice that enables them (run 026); here they stay in the lane
  // queues' region at the west edge. The dispatch keeps the head's class,
  // bank and address.
  logic body_clk;

  pfe_clock_gate u_body_gate (
    .clk         (clk),
    .enable      (head_leave),
    .test_enable (scan_en),
    .gated_clk   (body_clk)
  );

  always_ff @(posedge body_clk) begin
    head_body <= head_record & TILE_FIELDS;
  end

  // return credits, six after the clear and one per departure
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
