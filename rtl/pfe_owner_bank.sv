// Owner bank summing pipeline

module pfe_owner_bank
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [6:0]             in_row,
  input  logic [FORCE_BITS-1:0]  in_force_x,
  input  logic [FORCE_BITS-1:0]  in_force_y,
  input  logic [FORCE_BITS-1:0]  in_force_z,
  input  logic [COUNT_BITS-1:0]  in_count,

  input  logic [6:0]             service_row,
  input  logic                   service_clear,
  input  logic                   service_read,
  output logic [EXPORT_BITS-1:0] read_word,

  output logic                   empty
);

  // word layout: count, force z, force y, force x
  logic                    input_valid;
  logic [6:0]              input_row;
  logic [FORCE_BITS-1:0]   input_force_x;
  logic [FORCE_BITS-1:0]   input_force_y;
  logic [FORCE_BITS-1:0]   input_force_z;
  logic [COUNT_BITS-1:0]   input_count;
  logic                    sum_valid;
  logic [6:0]              sum_row;
  logic [EXPORT_BITS-1:0]  sum_word;
  logic                    written_valid;
  logic                    take_sum;
  logic                    take_written;
  logic [EXPORT_BITS-1:0]  written_word;
  logic [EXPORT_BITS-1:0]  stored_word;
  logic [EXPORT_BITS-1:0]  base_word;
  logic [EXPORT_BITS-1:0]  next_sum;
  logic                    input_clk;
  logic                    sum_clk;
  logic                    written_clk;
  logic                    read_enable;
  logic [6:0]              read_address;
  logic                    write_enable;
  logic [6:0]              write_address;
  logic [EXPORT_BITS-1:0]  write_word;

  // read the row as the record is registered
  assign read_enable = in_valid || service_read;
  assign read_address = service_read ? service_row : in_row;

  // Drain reads and clears write zero at the service row. They never meet
  // traffic, because the drain and the clear wait for empty pipelines.
  assign write_enable = sum_valid || service_clear || service_read;
  assign write_address = sum_valid ? sum_row : service_row;
  assign write_word = sum_valid ? sum_word : '0;

  pfe_sum_ram u_ram_xy (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (stored_word[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[63:0])
  );

  pfe_sum_ram u_ram_zc (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (stored_word[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[127:64])
  );

  assign read_word = stored_word;

  // gate the three pipeline groups
  pfe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  pfe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  pfe_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      sum_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
      sum_valid <= input_valid;
      written_valid <= sum_valid;
    end
  end

  // register the record
  always_ff @(posedge input_clk) begin
    input_row <= in_row;
    input_force_x <= in_force_x;
    input_force_y <= in_force_y;
    input_force_z <= in_force_z;
    input_count <= in_count;
  end

  // Compare the arriving row with the two older updates a cycle ahead
  // The sum uses the choice only in the cycle after a record arrives, when
  // the registered row is the arriving one and the older rows have moved on
  // by one. Compared in that cycle, the rows and the choice's fan-out to 128
  // bits came before the adder, and the sums missed by up to 283 ps after the
  // tree (run 024's og32, slow corner, placement parasitics).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_sum <= 1'b0;
      take_written <= 1'b0;
    end else begin
      take_sum <= input_valid && (input_row == in_row);
      take_written <= sum_valid && (sum_row == in_row);
    end
  end

  // Forward from the two older updates still on their way into the macro,
  // newest first, since the row read missed both of their writes.
  always_comb begin
    if (take_sum) begin
      base_word = sum_word;
    end else if (take_written) begin
      base_word = written_word;
    end else begin
      base_word = stored_word;
    end
  end

  // add the record to the old sum
  assign next_sum[31:0] = base_word[31:0] + input_force_x;
  assign next_sum[63:32] = base_word[63:32] + input_force_y;
  assign next_sum[95:64] = base_word[95:64] + input_force_z;
  assign next_sum[127:96] = base_word[127:96] + 32'(input_count);

  always_ff @(posedge sum_clk) begin
    sum_row <= input_row;
    sum_word <= next_sum;
  end

  // keep the written sum one more cycle
  always_ff @(posedge written_clk) begin
    written_word <= sum_word;
  end

  assign empty = !input_valid && !sum_valid;

endmodule
