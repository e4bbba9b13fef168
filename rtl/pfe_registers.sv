// Core-side register block

module pfe_registers
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,

  input  logic                   request,
  input  logic                   request_write,
  input  logic [15:0]            request_address,
  input  logic [31:0]            request_data,
  output logic                   acknowledge,
  output logic [1:0]             response_status,
  output logic [31:0]            response_data,
  output logic                   core_ready,

  input  logic                   pipeline_empty,
  input  logic                   clearing,
  input  logic                   draining,
  input  logic                   step_active,
  input  logic                   step_complete,
  input  logic [3:0]             pair_events,
  input  logic [3:0]             flush_events,
  input  logic [3:0]             drop_events,
  input  logic [3:0]             conflict_events,
  input  logic                   scatter_stall,

  output logic                   run,
  output logic [BOX_BITS-1:0]    box_x,
  output logic [BOX_BITS-1:0]    box_y,
  output logic [BOX_BITS-1:0]    box_z,
  output logic                   coeff_write,
  output logic [3:0]             coeff_write_bank,
  output logic [7:0]             coeff_write_address,
  output logic [COEFF_BITS-1:0]  coeff_write_data
);

  localparam int COUNTERS = 6;

  // A core reset clears the acknowledge, and the node's synchronizer can
  // show the cleared acknowledge for two ring_clk periods, 20 ns, after
  // that. The acknowledge is cleared at the third core_clk edge after the
  // pin falls and the reset ends at the fourth edge after the pin rises, at
  // least 9 core_clk periods later. Waiting 24 more periods (22.5 ns) before
  // the first performance keeps the response steady until the node can no
  // longer capture it.
  localparam int SETTLE_CYCLES = 24;

  logic                        request_seen;
  logic [4:0]                  settle_count;
  logic                        settled;
  logic                        perform;
  logic                        table_access;
  logic                        guarded;
  logic                        refuse;
  logic                        idle;
  logic [1:0]                  coeff_high;
  logic [31:0]                 read_value;
  logic [COUNTERS-1:0][31:0]   counter;
  logic [COUNTERS-1:0][31:0]   increment;
  logic [COUNTERS-1:0]         counter_clear;

  pfe_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // count the cycles since the reset ended
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settled = (settle_count == 5'(SETTLE_CYCLES));

  // The address and data come from the ring clock without synchronizers.
  // They change only while the request is low, or at the edge that raises
  // it, and hold until the acknowledge returns, so the two flops of the
  // request cover their settling. Nothing is performed while the core
  // domain is in reset: the enable comes from the asynchronous stages of
  // the core reset synchronizer and falls with the pin.
  assign perform = request_seen && !acknowledge && settled && enable;

  assign table_access = (request_address[15:12] == 4'h1);
  assign guarded = table_access
                || (request_address == REG_BOX_X)
                || (request_address == REG_BOX_Y)
                || (request_address == REG_BOX_Z);
  assign refuse = request_write && guarded && !idle;

  // answer the request with a four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // The response has no reset and is written only as the acknowledge rises:
  // after a core reset, only once the node can no longer see the
  // acknowledge that the reset cleared.
  always_ff @(posedge clk) begin
    if (perform) begin
      response_status <= refuse ? RING_REFUSED : RING_DONE;
      response_data <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // report idle once stopped with nothing after the lane queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !run && pipeline_empty && !clearing && !draining && !step_complete;
    end
  end

  // write control, box and staging registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      box_x <= '0;
      box_y <= '0;
      box_z <= '0;
      coeff_high <= 2'd0;
    end else if (perform && request_write && !refuse) begin
      case (request_address)
        REG_CONTROL: run <= request_data[0];
        REG_BOX_X: box_x <= request_data[BOX_BITS-1:0];
        REG_BOX_Y: box_y <= request_data[BOX_BITS-1:0];
        REG_BOX_Z: box_z <= request_data[BOX_BITS-1:0];
        REG_COEFF_HIGH: coeff_high <= request_data[1:0];
        default: ;
      endcase
    end
  end

  // send table writes to the banks one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coeff_write <= 1'b0;
    end else begin
      coeff_write <= perform && request_write && table_access && !refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      coeff_write_bank <= request_address[11:8];
      coeff_write_address <= request_address[7:0];
      coeff_write_data <= {coeff_high, request_data};
    end
  end

  // count events, a write of any value clears
  assign increment[0] = 32'(pair_events);
  assign increment[1] = 32'(flush_events);
  assign increment[2] = 32'(drop_events);
  assign increment[3] = 32'(conflict_events);
  assign increment[4] = 32'(scatter_stall);
  assign increment[5] = 32'(run);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_clear[i] = perform && request_write && (request_address == (REG_PAIRS + 16'(i)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + increment[i];
      end
    end
  end

  // read registers
  always_comb begin
    case (request_address)
      REG_CONTROL: read_value = {31'd0, run};
      REG_STATUS: read_value = {28'd0, step_active, draining, clearing, idle};
      REG_SLOTS: read_value = 32'(TILE_SLOTS);
      REG_ID: read_value = ENGINE_ID;
      REG_BOX_X: read_value = 32'(box_x);
      REG_BOX_Y: read_value = 32'(box_y);
      REG_BOX_Z: read_value = 32'(box_z);
      REG_COEFF_HIGH: read_value = {30'd0, coeff_high};
      REG_PAIRS: read_value = counter[0];
      REG_FLUSHES: read_value = counter[1];
      REG_DROPPED: read_value = counter[2];
      REG_CONFLICTS: read_value = counter[3];
      REG_SCATTER_STALLS: read_value = counter[4];
      REG_CYCLES: read_value = counter[5];
      default: read_value = 32'd0;
    endcase
  end

endmodule
