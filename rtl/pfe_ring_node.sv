// Register ring node

module pfe_ring_node
  import pfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  localparam int LAST = RING_DELAY - 1;
  localparam int SPACING = 8;

  logic [RING_DELAY-1:0]   line_valid;
  logic [31:0]             line_data [RING_DELAY];
  logic [RING_DELAY-1:0]   line_live_header;
  logic [RING_DELAY-1:0]   line_live_payload;
  logic                    acknowledge_seen;
  logic                    core_ready_seen;
  logic                    expect_payload;
  logic                    payload_live;
  logic                    word_valid;
  logic                    is_header;
  logic                    is_payload;
  logic [4:0]              hop;
  logic [1:0]              header_op;
  logic                    acted;
  logic                    live;
  logic [1:0]              fixed_status;
  logic [31:0]             entry_data;
  logic                    busy;
  logic [2:0]              spacing_count;
  logic                    active;
  logic                    active_write;
  logic                    answered;
  logic [1:0]              answer_status;
  logic [31:0]             answer_data;
  logic                    response_now;
  logic                    launch_read;
  logic                    launch_write;
  logic                    header_leaving;
  logic                    payload_leaving;
  logic [1:0]              leaving_status;
  logic                    leaving_answered;
  logic                    replace;
  logic [31:0]             replace_data;
  logic [31:0]             exit_data;

  pfe_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  pfe_sync u_core_ready_sync (
    .clk      (clk),
    .data_in  (core_ready),
    .data_out (core_ready_seen)
  );

  // Take no word from the fall of the reset pin on. The enable comes from the
  // asynchronous stages of the ring reset synchronizer, so it falls with the
  // pin, before the distributed reset reaches the node.
  assign word_valid = ring_in_valid && enable;

  // classify the arriving word
  assign is_header = word_valid && !expect_payload && ring_in_data[31];
  assign is_payload = word_valid && expect_payload;
  assign hop = ring_in_data[28:24];
  assign header_op = ring_in_data[30:29];
  assign acted = is_header && (hop == 5'd0);
  assign busy = request || acknowledge_seen;

  // Count the cycles since the last header addressed to this node. A header
  // sooner than SPACING cycles after it is not performed, which keeps the
  // outcome independent of the clock ratio as long as the handshake of the
  // earlier transaction fits in that time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_count <= '0;
    end else if (acted) begin
      spacing_count <= 3'(SPACING - 1);
    end else if (spacing_count != '0) begin
      spacing_count <= spacing_count - 3'd1;
    end
  end

  // Settle the status of a header at once where the core cannot take it. A
  // second header that arrives while a transaction is open is not performed.
  always_comb begin
    live = 1'b0;
    fixed_status = RING_DONE;
    if (!core_ready_seen) begin
      fixed_status = RING_REFUSED;
    end else if (active || busy || (spacing_count != '0)) begin
      fixed_status = RING_NO_RESPONSE;
    end else if (header_op[1] == 1'b0) begin
      live = 1'b1;
    end
  end

  // rewrite hop count and settled status on entry
  always_comb begin
    entry_data = ring_in_data;
    if (is_header && !acted) begin
      entry_data[28:24] = hop - 5'd1;
    end
    if (acted) begin
      entry_data[28:24] = 5'd31;
      entry_data[23:22] = live ? RING_PENDING : fixed_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_payload <= 1'b0;
      payload_live <= 1'b0;
    end else if (is_header) begin
      expect_payload <= 1'b1;
      payload_live <= acted && live;
    end else if (is_payload) begin
      expect_payload <= 1'b0;
      payload_live <= 1'b0;
    end
  end

  // delay every word by the fixed count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_live_header <= '0;
      line_live_payload <= '0;
    end else begin
      line_valid <= {line_valid[LAST-1:0], word_valid};
      line_live_header <= {line_live_header[LAST-1:0], acted && live};
      line_live_payload <= {line_live_payload[LAST-1:0], is_payload && payload_live};
    end
  end

  always_ff @(posedge clk) begin
    line_data[0] <= entry_data;
    for (int i = 1; i < LAST; i++) begin
      line_data[i] <= line_data[i-1];
    end
    line_data[LAST] <= exit_data;
  end

  // launch reads with the header and writes with their data word
  assign launch_read = acted && live && header_op[0];
  assign launch_write = is_payload && payload_live && active && active_write;

  // The request falls with the reset pin, so the core domain performs no
  // request raised before the node's reset that it has not yet seen. The
  // address and data have no reset: they keep their values while the core
  // domain may still see the request, and change only while it is low.
  always_ff @(posedge clk or negedge enable) begin
    if (!enable) begin
      request <= 1'b0;
    end else if (!rst_n) begin
      request <= 1'b0;
    end else if (launch_read || launch_write) begin
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && acted && live) begin
      request_write <= !header_op[0];
      request_address <= ring_in_data[15:0];
    end
    if (rst_n && launch_write) begin
      request_data <= ring_in_data;
    end
  end

  // follow the open transaction until its header leaves
  assign response_now = request && acknowledge_seen && active;
  assign header_leaving = line_live_header[LAST-1];
  assign payload_leaving = line_live_payload[LAST-1];
  assign leaving_answered = answered || response_now;
  assign leaving_status = answered ? answer_status : response_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_write <= 1'b0;
      answered <= 1'b0;
    end else begin
      if (acted && live) begin
        active <= 1'b1;
        active_write <= !header_op[0];
        answered <= 1'b0;
      end else if (header_leaving) begin
        active <= 1'b0;
        answered <= 1'b0;
      end else if (response_now) begin
        answered <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_now) begin
      answer_status <= response_status;
      answer_data <= response_data;
    end
  end

  // carry a read value to the data word behind the header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace <= 1'b0;
    end else if (header_leaving) begin
      replace <= leaving_answered && !active_write;
    end else if (payload_leaving) begin
      replace <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_leaving) begin
      replace_data <= answered ? answer_data : response_data;
    end
  end

  // fill status and read value as words leave
  always_comb begin
    exit_data = line_data[LAST-1];
    if (header_leaving) begin
      exit_data[23:22] = leaving_answered ? leaving_status : RING_NO_RESPONSE;
    end
    if (payload_leaving && replace) begin
      exit_data = replace_data;
    end
  end

  assign ring_out_valid = line_valid[LAST];
  assign ring_out_data = line_data[LAST];

endmodule
