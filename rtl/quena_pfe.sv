// Quena-PFE top level

module quena_pfe
  import pfe_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            ring_clk,
  input  logic                            ring_rst_n,

  input  logic [LANES-1:0]                lane_valid,
  input  logic [LANES*RECORD_BITS-1:0]    lane_data,
  output logic [LANES-1:0]                lane_credit,

  output logic                            export_valid,
  output logic [EXPORT_BITS-1:0]          export_data,
  input  logic                            export_ready,

  input  logic                            ring_in_valid,
  input  logic [31:0]                     ring_in_data,
  output logic                            ring_out_valid,
  output logic [31:0]                     ring_out_data,

  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]      scan_out
);

  logic                                   core_reset_n;
  logic                                   ring_reset_n;
  logic                                   ring_port_enable;
  logic                                   core_port_enable;
  logic [LANES-1:0]                       lane_credit_pulse;
  logic                                   export_offer;
  logic                                   ring_out_offer;

  logic [LANES-1:0]                       head_valid;
  logic [LANES-1:0][RECORD_BITS-1:0]      head_record;
  logic [LANES-1:0][RECORD_BITS-1:0]      head_body;
  logic [LANES-1:0]                       head_ready;
  logic [LANES-1:0]                       body_select;

  logic [LANES-1:0]                       issue_valid;
  logic [LANES-1:0][RECORD_BITS-1:0]      issue_record;
  logic [LANES-1:0][3:0]                  issue_bank;
  logic [COEFF_BANKS-1:0]                 bank_read;
  logic [COEFF_BANKS-1:0][7:0]            bank_address;
  logic                                   dispatch_empty;
  logic [LANES-1:0]                       step_done;
  logic [3:0]                             pair_events;
  logic [3:0]                             flush_events;
  logic [3:0]                             drop_events;
  logic [3:0]                             conflict_events;

  logic [TILES-1:0]                       tile_in_valid;
  logic [TILES-1:0][RECORD_BITS-1:0]      tile_in_record;
  logic [TILES-1:0][COEFF_BITS-1:0]       tile_in_coeff;
  logic [TILES-1:0]                       tile_in_ready;
  logic [TILES-1:0]                       tile_out_valid;
  logic [TILES-1:0][OWNER_BITS-1:0]       tile_out_owner;
  logic [TILES-1:0][FORCE_BITS-1:0]       tile_out_force_x;
  logic [TILES-1:0][FORCE_BITS-1:0]       tile_out_force_y;
  logic [TILES-1:0][FORCE_BITS-1:0]       tile_out_force_z;
  logic [TILES-1:0][COUNT_BITS-1:0]       tile_out_count;
  logic [TILES-1:0]                       tile_out_ready;
  logic [TILES-1:0]                       tile_idle;

  logic [OWNER_BANKS-1:0]                 bank_valid;
  logic [OWNER_BANKS-1:0][6:0]            bank_row;
  logic [OWNER_BANKS-1:0][FORCE_BITS-1:0] bank_force_x;
  logic [OWNER_BANKS-1:0][FORCE_BITS-1:0] bank_force_y;
  logic [OWNER_BANKS-1:0][FORCE_BITS-1:0] bank_force_z;
  logic [OWNER_BANKS-1:0][COUNT_BITS-1:0] bank_count;
  logic [OWNER_BANKS-1:0][EXPORT_BITS-1:0] bank_word;
  logic [OWNER_BANKS-1:0]                 bank_empty;
  logic [6:0]                             service_row;
  logic                                   service_clear;
  logic [OWNER_BANKS-1:0]                 service_read;

  logic                                   gather_empty;
  logic                                   scatter_empty;
  logic                                   scatter_stall;
  logic                                   pipeline_empty;
  logic                                   step_complete;
  logic                                   step_active;
  logic                                   clearing;
  logic                                   credit_start;
  logic                                   draining;
  logic                                   drain_done;

  logic                                   run;
  logic [BOX_BITS-1:0]                    box_x;
  logic [BOX_BITS-1:0]                    box_y;
  logic [BOX_BITS-1:0]                    box_z;
  logic                                   coeff_write;
  logic [3:0]                             coeff_write_bank;
  logic [7:0]                             coeff_write_address;
  logic [COEFF_BITS-1:0]                  coeff_write_data;

  logic                                   request;
  logic                                   request_write;
  logic [15:0]                            request_address;
  logic [31:0]                            request_data;
  logic                                   acknowledge;
  logic [1:0]                             response_status;
  logic [31:0]                            response_data;
  logic                                   core_ready;

  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;
  logic                                   dispatch_hold;

  // bring the tiles' chains to the first scan ports
  assign scan_out[TILE_SCAN_PORTS-1:0] = tile_scan_out;

  // Tie the top's own chain ends low. The flow stitches those chains and drives these ports.
  assign scan_out[TOP_SCAN_CHAINS-1:TILE_SCAN_PORTS] = '0;

  // synchronize both resets
  pfe_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .rst_n_out   (core_reset_n),
    .port_enable (core_port_enable)
  );

  pfe_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .rst_n_out   (ring_reset_n),
    .port_enable (ring_port_enable)
  );

  // Hold every outgoing transfer low from the start of a reset. Each lane's
  // credit port and the export port have asynchronous stages of their own
  // beside the pin: from the synchronizer at the middle of the die, the
  // enable took about 400 ps to the west edge against the 300 ps that the
  // lane's output budget leaves (run 026). Copies may release a cycle apart,
  // which no port shows, since no credit or export word leaves before the
  // owner clear has ended.
  logic [LANES-1:0] lane_port_enable;
  logic             export_port_enable;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_port
    pfe_reset_sync u_port_reset (
      .clk         (core_clk),
      .rst_n_in    (core_rst_n),
      .rst_n_out   (),
      .port_enable (lane_port_enable[k])
    );
  end

  pfe_reset_sync u_export_port_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .rst_n_out   (),
    .port_enable (export_port_enable)
  );

  assign lane_credit = lane_credit_pulse & lane_port_enable;
  assign export_valid = export_offer && export_port_enable;
  assign ring_out_valid = ring_out_offer && ring_port_enable;

  // lane queues on the west edge
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pfe_lane_queue u_lane_queue (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .credit_start (credit_start),
      .lane_valid   (lane_valid[k]),
      .lane_data    (lane_data[k*RECORD_BITS +: RECORD_BITS]),
      .lane_credit  (lane_credit_pulse[k]),
      .head_valid   (head_valid[k]),
      .head_record  (head_record[k]),
      .head_ready   (head_ready[k]),
      .body_select  (body_select[k]),
      .head_body    (head_body[k])
    );
  end

  // Register the dispatch hold. Drain and clear come from the east end of the die,
  // too far from the dispatch for one cycle; a cycle late is safe, since a drain
  // starts only once every lane has ended its step, and no record comes during the clear.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      dispatch_hold <= 1'b1;
    end else begin
      dispatch_hold <= clearing || draining;
    end
  end

  // Register the run bit for the dispatch as well. It comes from the register
  // block at the east end and reached the dispatch's choice after about 400 ps
  // of wire (run 026); the dispatch starts and stops a cycle after the bit.
  logic dispatch_run;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      dispatch_run <= 1'b0;
    end else begin
      dispatch_run <= run;
    end
  end

  // dispatch at the west end of the coefficient band
  pfe_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .run             (dispatch_run),
    .hold            (dispatch_hold),
    .drain_done      (drain_done),
    .queue_valid     (head_valid),
    .queue_record    (head_record),
    .queue_body      (head_body),
    .queue_ready     (head_ready),
    .queue_select    (body_select),
    .tile_ready      (tile_in_ready),
    .issue_valid     (issue_valid),
    .issue_record    (issue_record),
    .issue_bank      (issue_bank),
    .bank_read       (bank_read),
    .bank_address    (bank_address),
    .empty           (dispatch_empty),
    .step_done       (step_done),
    .pair_events     (pair_events),
    .flush_events    (flush_events),
    .drop_events     (drop_events),
    .conflict_events (conflict_events)
  );

  // coefficient banks and read stage in the band
  pfe_gather u_gather (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid),
    .issue_record        (issue_record),
    .issue_bank          (issue_bank),
    .bank_read           (bank_read),
    .bank_address        (bank_address),
    .coeff_write         (coeff_write),
    .coeff_write_bank    (coeff_write_bank),
    .coeff_write_address (coeff_write_address),
    .coeff_write_data    (coeff_write_data),
    .tile_valid          (tile_in_valid),
    .tile_record         (tile_in_record),
    .tile_coeff          (tile_in_coeff),
    .empty               (gather_empty)
  );

  // Copy the box lengths and the reset beside each tile column
  // From the register block they reached the tiles' pins 303 ps late after the
  // tree (run 025), through the north strip. A box write lands in the copies
  // one cycle later, while the engine is stopped; a run needs another ring request.
  logic [3:0]                             column_reset_n;
  logic [3:0][BOX_BITS-1:0]               column_box_x;
  logic [3:0][BOX_BITS-1:0]               column_box_y;
  logic [3:0][BOX_BITS-1:0]               column_box_z;

  for (genvar c = 0; c < 4; c++) begin : g_column
    pfe_box_stage u_box (
      .clk      (core_clk),
      .rst_n_in (core_reset_n),
      .rst_n    (column_reset_n[c]),
      .box_x_in (box_x),
      .box_y_in (box_y),
      .box_z_in (box_z),
      .box_x    (column_box_x[c]),
      .box_y    (column_box_y[c]),
      .box_z    (column_box_z[c])
    );
  end

  // force tiles, north row 0 to 3, south row 4 to 7
  pfe_tile u_tile0 (
    .core_clk    (core_clk),
    .rst_n       (column_reset_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[0]),
    .box_x       (column_box_x[0]),
    .box_y       (column_box_y[0]),
    .box_z       (column_box_z[0]),
    .in_valid    (tile_in_valid[0]),
    .in_record   (tile_in_record[0]),
    .in_coeff    (tile_in_coeff[0]),
    .in_ready    (tile_in_ready[0]),
    .out_valid   (tile_out_valid[0]),
    .out_owner   (tile_out_owner[0]),
    .out_force_x (tile_out_force_x[0]),
    .out_force_y (tile_out_force_y[0]),
    .out_force_z (tile_out_force_z[0]),
    .out_count   (tile_out_count[0]),
    .out_ready   (tile_out_ready[0]),
    .idle        (tile_idle[0])
  );

  pfe_tile u_tile1 (
    .core_clk    (core_clk),
    .rst_n       (column_reset_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[1]),
    .box_x       (column_box_x[1]),
    .box_y       (column_box_y[1]),
    .box_z       (column_box_z[1]),
    .in_valid    (tile_in_valid[1]),
    .in_record   (tile_in_record[1]),
    .in_coeff    (tile_in_coeff[1]),
    .in_ready    (tile_in_ready[1]),
    .out_valid   (tile_out_valid[1]),
    .out_owner   (tile_out_owner[1]),
    .out_force_x (tile_out_force_x[1]),
    .out_force_y (tile_out_force_y[1]),
    .out_force_z (tile_out_force_z[1]),
    .out_count   (tile_out_count[1]),
    .out_ready   (tile_out_ready[1]),
    .idle        (tile_idle[1])
  );

  pfe_tile u_tile2 (
    .core_clk    (core_clk),
    .rst_n       (column_reset_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[2]),
    .box_x       (column_box_x[2]),
    .box_y       (column_box_y[2]),
    .box_z       (column_box_z[2]),
    .in_valid    (tile_in_valid[2]),
    .in_record   (tile_in_record[2]),
    .in_coeff    (tile_in_coeff[2]),
    .in_ready    (tile_in_ready[2]),
    .out_valid   (tile_out_valid[2]),
    .out_owner   (tile_out_owner[2]),
    .out_force_x (tile_out_force_x[2]),
    .out_force_y (tile_out_force_y[2]),
    .out_force_z (tile_out_force_z[2]),
    .out_count   (tile_out_count[2]),
    .out_ready   (tile_out_ready[2]),
    .idle        (tile_idle[2])
  );

  pfe_tile u_tile3 (
    .core_clk    (core_clk),
    .rst_n       (column_reset_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[3]),
    .box_x       (column_box_x[3]),
    .box_y       (column_box_y[3]),
    .box_z       (column_box_z[3]),
    .in_valid    (tile_in_valid[3]),
    .in_record   (tile_in_record[3]),
    .in_coeff    (tile_in_coeff[3]),
    .in_ready    (tile_in_ready[3]),
    .out_valid   (tile_out_valid[3]),
    .out_owner   (tile_out_owner[3]),
    .out_force_x (tile_out_force_x[3]),
    .out_force_y (tile_out_force_y[3]),
    .out_force_z (tile_out_force_z[3]),
    .out_count   (tile_out_count[3]),
    .out_ready   (tile_out_ready[3]),
    .idle        (tile_idle[3])
  );

  pfe_tile u_tile4 (
    .core_clk    (core_clk),
    .rst_n       (column_reset_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[4]),
    .box_x       (column_box_x[0]),
    .box_y       (column_box_y[0]),
    .box_z       (column_box_z[0]),
    .in_valid    (tile_in_valid[4]),
    .in_record   (tile_in_record[4]),
    .in_coeff    (tile_in_coeff[4]),
    .in_ready    (tile_in_ready[4]),
    .out_valid   (tile_out_valid[4]),
    .out_owner   (tile_out_owner[4]),
    .out_force_x (tile_out_force_x[4]),
    .out_force_y (tile_out_force_y[4]),
    .out_force_z (tile_out_force_z[4]),
    .out_count   (tile_out_count[4]),
    .out_ready   (tile_out_ready[4]),
    .idle        (tile_idle[4])
  );

  pfe_tile u_tile5 (
    .core_clk    (core_clk),
    .rst_n       (column_reset_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[5]),
    .box_x       (column_box_x[1]),
    .box_y       (column_box_y[1]),
    .box_z       (column_box_z[1]),
    .in_valid    (tile_in_valid[5]),
    .in_record   (tile_in_record[5]),
    .in_coeff    (tile_in_coeff[5]),
    .in_ready    (tile_in_ready[5]),
    .out_valid   (tile_out_valid[5]),
    .out_owner   (tile_out_owner[5]),
    .out_force_x (tile_out_force_x[5]),
    .out_force_y (tile_out_force_y[5]),
    .out_force_z (tile_out_force_z[5]),
    .out_count   (tile_out_count[5]),
    .out_ready   (tile_out_ready[5]),
    .idle        (tile_idle[5])
  );

  pfe_tile u_tile6 (
    .core_clk    (core_clk),
    .rst_n       (column_reset_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[6]),
    .box_x       (column_box_x[2]),
    .box_y       (column_box_y[2]),
    .box_z       (column_box_z[2]),
    .in_valid    (tile_in_valid[6]),
    .in_record   (tile_in_record[6]),
    .in_coeff    (tile_in_coeff[6]),
    .in_ready    (tile_in_ready[6]),
    .out_valid   (tile_out_valid[6]),
    .out_owner   (tile_out_owner[6]),
    .out_force_x (tile_out_force_x[6]),
    .out_force_y (tile_out_force_y[6]),
    .out_force_z (tile_out_force_z[6]),
    .out_count   (tile_out_count[6]),
    .out_ready   (tile_out_ready[6]),
    .idle        (tile_idle[6])
  );

  pfe_tile u_tile7 (
    .core_clk    (core_clk),
    .rst_n       (column_reset_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[7]),
    .box_x       (column_box_x[3]),
    .box_y       (column_box_y[3]),
    .box_z       (column_box_z[3]),
    .in_valid    (tile_in_valid[7]),
    .in_record   (tile_in_record[7]),
    .in_coeff    (tile_in_coeff[7]),
    .in_ready    (tile_in_ready[7]),
    .out_valid   (tile_out_valid[7]),
    .out_owner   (tile_out_owner[7]),
    .out_force_x (tile_out_force_x[7]),
    .out_force_y (tile_out_force_y[7]),
    .out_force_z (tile_out_force_z[7]),
    .out_count   (tile_out_count[7]),
    .out_ready   (tile_out_ready[7]),
    .idle        (tile_idle[7])
  );

  // scatter, owner banks and export on the east side
  pfe_scatter u_scatter (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .tile_valid   (tile_out_valid),
    .tile_owner   (tile_out_owner),
    .tile_force_x (tile_out_force_x),
    .tile_force_y (tile_out_force_y),
    .tile_force_z (tile_out_force_z),
    .tile_count   (tile_out_count),
    .tile_ready   (tile_out_ready),
    .bank_valid   (bank_valid),
    .bank_row     (bank_row),
    .bank_force_x (bank_force_x),
    .bank_force_y (bank_force_y),
    .bank_force_z (bank_force_z),
    .bank_count   (bank_count),
    .stall        (scatter_stall),
    .empty        (scatter_empty)
  );

  for (genvar b = 0; b < OWNER_BANKS; b++) begin : g_owner
    pfe_owner_bank u_owner_bank (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .in_valid      (bank_valid[b]),
      .in_row        (bank_row[b]),
      .in_force_x    (bank_force_x[b]),
      .in_force_y    (bank_force_y[b]),
      .in_force_z    (bank_force_z[b]),
      .in_count      (bank_count[b]),
      .service_row   (service_row),
      .service_clear (service_clear),
      .service_read  (service_read[b]),
      .read_word     (bank_word[b]),
      .empty         (bank_empty[b])
    );
  end

  // everything after the lane queues is empty
  assign pipeline_empty = dispatch_empty
                       && gather_empty
                       && (tile_idle == '1)
                       && scatter_empty
                       && (bank_empty == '1);

  assign step_complete = (step_done == '1);
  assign step_active = (step_done != '0);

  pfe_export u_export (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .step_complete  (step_complete),
    .pipeline_empty (pipeline_empty),
    .clearing       (clearing),
    .credit_start   (credit_start),
    .draining       (draining),
    .drain_done     (drain_done),
    .service_row    (service_row),
    .service_clear  (service_clear),
    .service_read   (service_read),
    .bank_word      (bank_word),
    .export_valid   (export_offer),
    .export_data    (export_data),
    .export_ready   (export_ready)
  );

  // register ring on the north edge
  pfe_ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_reset_n),
    .enable          (ring_port_enable),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_offer),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data),
    .core_ready      (core_ready)
  );

  pfe_registers u_registers (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .enable              (core_port_enable),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .response_status     (response_status),
    .response_data       (response_data),
    .core_ready          (core_ready),
    .pipeline_empty      (pipeline_empty),
    .clearing            (clearing),
    .draining            (draining),
    .step_active         (step_active),
    .step_complete       (step_complete),
    .pair_events         (pair_events),
    .flush_events        (flush_events),
    .drop_events         (drop_events),
    .conflict_events     (conflict_events),
    .scatter_stall       (scatter_stall),
    .run                 (run),
    .box_x               (box_x),
    .box_y               (box_y),
    .box_z               (box_z),
    .coeff_write         (coeff_write),
    .coeff_write_bank    (coeff_write_bank),
    .coeff_write_address (coeff_write_address),
    .coeff_write_data    (coeff_write_data)
  );

endmodule
