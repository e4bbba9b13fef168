// Owner clear, drain and force export

module pfe_export
  import pfe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    step_complete,
  input  logic                                    pipeline_empty,
  output logic                                    clearing,
  output logic                                    credit_start,
  output logic                                    draining,
  output logic                                    drain_done,

  output logic [6:0]                              service_row,
  output logic                                    service_clear,
  output logic [OWNER_BANKS-1:0]                  service_read,
  input  logic [OWNER_BANKS-1:0][EXPORT_BITS-1:0] bank_word,

  output logic                                    export_valid,
  output logic [EXPORT_BITS-1:0]                  export_data,
  input  logic                                    export_ready
);

  localparam int PLACES = 3;

  logic [6:0]                   clear_row;
  logic                         clear_ended;
  logic [9:0]                   drain_index;
  logic                         reading;
  logic                         all_read;
  logic                         drain_end;
  logic                         read_pending;
  logic [2:0]                   pending_bank;
  logic [EXPORT_BITS-1:0]       arriving;
  logic [PLACES-1:0]            held_valid;
  logic [2:0]                   held_count;
  logic                         depart;
  logic [PLACES-1:0]            shifted_valid;
  logic [PLACES-1:0]            next_valid;
  logic [PLACES-1:0]            write_place;
  logic [PLACES-1:0]            read_place;
  logic [PLACES-1:0]            load;
  logic [PLACES-1:0]            load_clk;
  logic [PLACES-1:0][EXPORT_BITS-1:0] selected;

  // zero every owner row after reset, then open the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 7'd0;
      clear_ended <= 1'b0;
      credit_start <= 1'b0;
    end else begin
      clear_ended <= clearing && (clear_row == 7'(OWNER_ROWS - 1));
      credit_start <= clear_ended;
      if (clearing) begin
        clear_row <= clear_row + 7'd1;
        if (clear_row == 7'(OWNER_ROWS - 1)) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  // start the drain once every lane ended its step and nothing is in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (drain_done) begin
      draining <= 1'b0;
    end else if (step_complete && pipeline_empty && !clearing) begin
      draining <= 1'b1;
    end
  end

  // Read ahead only while the three export places can take every word in
  // flight, so that no decision waits on export_ready.
  assign held_count = 3'(held_valid[0]) + 3'(held_valid[1]) + 3'(held_valid[2]);
  assign reading = draining && !all_read && ((held_count + 3'(read_pending)) <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_index <= 10'd0;
      all_read <= 1'b0;
      read_pending <= 1'b0;
      pending_bank <= 3'd0;
    end else begin
      read_pending <= reading;
      pending_bank <= drain_index[2:0];
      if (drain_done) begin
        all_read <= 1'b0;
      end else if (reading) begin
        drain_index <= drain_index + 10'd1;
        if (drain_index == 10'd1023) begin
          all_read <= 1'b1;
        end
      end
    end
  end

  assign service_row = clearing ? clear_row : drain_index[9:3];
  assign service_clear = clearing;

  for (genvar b = 0; b < OWNER_BANKS; b++) begin : g_read
    assign service_read[b] = reading && (drain_index[2:0] == 3'(b));
  end

  // End the drain at the edge after the last word leaves. The end comes
  // from export_ready and went on across the die to every lane's step_done
  // (-190.9 ps after the tree, run 026), so it is registered here. The drain
  // itself also ends at the register: ended a cycle earlier, it would start
  // again on the step_done bits that the register has not yet cleared.
  assign drain_end = draining && all_read && !read_pending && (held_valid[PLACES-1:1] == '0) && depart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= drain_end;
    end
  end

  // Count the held words. held_valid is a thermometer code of the count,
  // and its bit 0 drives export_valid. The flow finds that bit by name to
  // place it beside the pin.
  assign depart = held_valid[0] && export_ready;
  assign shifted_valid = depart ? {1'b0, held_valid[PLACES-1:1]} : held_valid;
  assign next_valid = read_pending ? {shifted_valid[PLACES-2:0], 1'b1} : shifted_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= next_valid;
    end
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_place <= PLACES'(1);
      read_place <= PLACES'(1);
    end else begin
      if (read_pending) begin
        write_place <= {write_place[PLACES-2:0], write_place[PLACES-1]};
      end
      if (depart) begin
        read_place <= {read_place[PLACES-2:0], read_place[PLACES-1]};
      end
    end
  end

  // Load a word into the place under the write pointer. The enables come
  // from registers alone, because a gate's clock arrives 100 to 200 ps
  // ahead of its registers' clock. Through export_ready and a shift, they
  // missed by 187.4 ps after the tree (run 027).
  assign arriving = bank_word[pending_bank];
  assign load = read_pending ? write_place : '0;

  for (genvar i = 0; i < PLACES; i++) begin : g_place
    logic [EXPORT_BITS-1:0] word;

    pfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (load_clk[i])
    );

    always_ff @(posedge load_clk[i]) begin
      word <= arriving;
    end

    assign selected[i] = word & {EXPORT_BITS{read_place[i]}};
  end

  // select the place under the read pointer
  assign export_data = selected[0] | selected[1] | selected[2];
  assign export_valid = held_valid[0];

endmodule
