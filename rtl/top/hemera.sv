// HEMERA-RTS top level

module hemera (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [31:0] load_data,
  input  logic        motion_valid,
  output logic        motion_ready,
  input  logic [63:0] motion_data,
  output logic        echo_valid,
  input  logic        echo_ready,
  output logic [31:0] echo_data,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_start
);

  // resets
  logic             core_rst_n;
  logic             core_rst_sample_n;
  logic             ring_rst_sync_n;

  // load and motion
  logic             load_allow;
  logic             load_idle;
  logic             write_valid;
  logic             write_table;
  logic [11:0]      write_addr;
  logic [63:0]      write_data;
  logic             core_ready;
  logic             core_request;

  // pulse
  logic             read_valid;
  logic [11:0]      read_index;
  logic             end_valid;
  logic [4:0]       end_shift;
  logic             aspect_valid;
  logic [9:0]       aspect_index;
  logic [16:0]      delta;
  logic [23:0]      k;
  logic [31:0]      offset;
  logic             front_busy;
  logic             end_in_flight;
  logic             end_sent;

  // memories
  logic [3:0]       bank_req;
  logic [3:0]       bank_write;
  logic [9:0]       bank_addr;
  logic [3:0][63:0] bank_rdata;
  logic             lookup_req;
  logic [7:0]       lookup_addr;
  logic             table_req;
  logic             table_write;
  logic [7:0]       table_addr;
  logic [31:0]      table_rdata;

  // slices
  logic [3:0]       bcast_valid;
  logic [3:0][8:0]  bcast_bin;
  logic [3:0][31:0] bcast_data;
  logic [3:0]       bcast_end;
  logic [3:0]       slice_ready;
  logic [3:0]       slice_echo_valid;
  logic [3:0][31:0] slice_echo_data;
  logic [3:0]       slice_echo_ready;
  logic [4:0][7:0]  ring_data;
  logic [4:0]       ring_start;

  // settings
  logic             pulse_set_valid;
  logic [28:0]      pulse_set;
  logic             load_set_valid;
  logic [12:0]      load_set;

  hemera_reset_sync u_rst_sync_core (
    .clk          (clk),
    .rst_in_n     (rst_n),
    .test_mode    (test_mode),
    .rst_n        (core_rst_n),
    .rst_sample_n (core_rst_sample_n)
  );

  hemera_reset_sync u_rst_sync_ring (
    .clk          (ring_clk),
    .rst_in_n     (ring_rst_n),
    .test_mode    (test_mode),
    .rst_n        (ring_rst_sync_n),
    // The ring domain holds no memory, so its sampled reset stays open.
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_sample_n ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  hemera_load_intake u_load (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_sample_n (core_rst_sample_n),
    .allow        (load_allow),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .set_valid    (load_set_valid),
    .set_data     (load_set),
    .idle         (load_idle),
    .write_valid  (write_valid),
    .write_table  (write_table),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  hemera_pulse_control u_pulse (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_sample_n    (core_rst_sample_n),
    .motion_valid    (motion_valid),
    .motion_ready    (motion_ready),
    .motion_data     (motion_data),
    .slice_ready     (slice_ready),
    .pulse_set_valid (pulse_set_valid),
    .pulse_set       (pulse_set),
    .load_idle       (load_idle),
    .front_busy      (front_busy),
    .end_in_flight   (end_in_flight),
    .end_sent        (end_sent),
    .core_ready      (core_ready),
    .set_request     (core_request),
    .load_allow      (load_allow),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .end_valid       (end_valid),
    .end_shift       (end_shift),
    .aspect_valid    (aspect_valid),
    .aspect_index    (aspect_index),
    .delta           (delta),
    .k               (k),
    .offset          (offset)
  );

  // share the bank ports between the load and the pulse
  // The two never meet: loads stop before a pulse takes the memories and
  // resume only after its end token has left.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_req[bank] = (read_valid & (read_index[11:10] == 2'(bank))) |
                       (write_valid & ~write_table & (write_addr[11:10] == 2'(bank)));
      bank_write[bank] = ~read_valid & write_valid & ~write_table;
    end
  end

  assign bank_addr = read_valid ? read_index[9:0] : write_addr[9:0];

  hemera_sram_1p_1024x64 u_bank0 (
    .clk          (clk),
    .rst_sample_n (core_rst_sample_n),
    .req          (bank_req[0]),
    .write        (bank_write[0]),
    .addr         (bank_addr),
    .wdata        (write_data),
    .rdata        (bank_rdata[0])
  );

  hemera_sram_1p_1024x64 u_bank1 (
    .clk          (clk),
    .rst_sample_n (core_rst_sample_n),
    .req          (bank_req[1]),
    .write        (bank_write[1]),
    .addr         (bank_addr),
    .wdata        (write_data),
    .rdata        (bank_rdata[1])
  );

  hemera_sram_1p_1024x64 u_bank2 (
    .clk          (clk),
    .rst_sample_n (core_rst_sample_n),
    .req          (bank_req[2]),
    .write        (bank_write[2]),
    .addr         (bank_addr),
    .wdata        (write_data),
    .rdata        (bank_rdata[2])
  );

  hemera_sram_1p_1024x64 u_bank3 (
    .clk          (clk),
    .rst_sample_n (core_rst_sample_n),
    .req          (bank_req[3]),
    .write        (bank_write[3]),
    .addr         (bank_addr),
    .wdata        (write_data),
    .rdata        (bank_rdata[3])
  );

  // share the table port the same way
  assign table_req = lookup_req | (write_valid & write_table);
  assign table_write = ~lookup_req & write_valid & write_table;
  assign table_addr = lookup_req ? lookup_addr : write_addr[7:0];

  hemera_sram_1p_256x32 u_table (
    .clk          (clk),
    .rst_sample_n (core_rst_sample_n),
    .req          (table_req),
    .write        (table_write),
    .addr         (table_addr),
    .wdata        (write_data[63:32]),
    .rdata        (table_rdata)
  );

  hemera_scatter_pipeline u_pipeline (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_sample_n  (core_rst_sample_n),
    .test_mode     (test_mode),
    .read_valid    (read_valid),
    .read_bank     (read_index[11:10]),
    .end_valid     (end_valid),
    .end_shift     (end_shift),
    .aspect_valid  (aspect_valid),
    .aspect_index  (aspect_index),
    .delta         (delta),
    .k             (k),
    .offset        (offset),
    .bank_rdata    (bank_rdata),
    .lookup_req    (lookup_req),
    .lookup_addr   (lookup_addr),
    .table_rdata   (table_rdata),
    .front_busy    (front_busy),
    .end_in_flight (end_in_flight),
    .end_sent      (end_sent),
    .bcast_valid   (bcast_valid),
    .bcast_bin     (bcast_bin),
    .bcast_data    (bcast_data),
    .bcast_end     (bcast_end)
  );

  hemera_echo_collect u_echo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_valid (slice_echo_valid),
    .slice_data  (slice_echo_data),
    .slice_ready (slice_echo_ready),
    .echo_valid  (echo_valid),
    .echo_ready  (echo_ready),
    .echo_data   (echo_data)
  );

  hemera_top_registers u_registers (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_start   (ring_in_start),
    .ring_out_data   (ring_data[0]),
    .ring_out_start  (ring_start[0]),
    .core_request    (core_request),
    .core_ready      (core_ready),
    .pulse_set_valid (pulse_set_valid),
    .pulse_set       (pulse_set),
    .load_set_valid  (load_set_valid),
    .load_set        (load_set)
  );

  hemera_slice u_slice0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .bcast_valid    (bcast_valid[0]),
    .bcast_bin      (bcast_bin[0]),
    .bcast_data     (bcast_data[0]),
    .bcast_end      (bcast_end[0]),
    .slice_ready    (slice_ready[0]),
    .echo_valid     (slice_echo_valid[0]),
    .echo_ready     (slice_echo_ready[0]),
    .echo_data      (slice_echo_data[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_start  (ring_start[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_start (ring_start[1]),
    .slice_id       (2'd0)
  );

  hemera_slice u_slice1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .bcast_valid    (bcast_valid[1]),
    .bcast_bin      (bcast_bin[1]),
    .bcast_data     (bcast_data[1]),
    .bcast_end      (bcast_end[1]),
    .slice_ready    (slice_ready[1]),
    .echo_valid     (slice_echo_valid[1]),
    .echo_ready     (slice_echo_ready[1]),
    .echo_data      (slice_echo_data[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_start  (ring_start[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_start (ring_start[2]),
    .slice_id       (2'd1)
  );

  hemera_slice u_slice2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .bcast_valid    (bcast_valid[2]),
    .bcast_bin      (bcast_bin[2]),
    .bcast_data     (bcast_data[2]),
    .bcast_end      (bcast_end[2]),
    .slice_ready    (slice_ready[2]),
    .echo_valid     (slice_echo_valid[2]),
    .echo_ready     (slice_echo_ready[2]),
    .echo_data      (slice_echo_data[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_start  (ring_start[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_start (ring_start[3]),
    .slice_id       (2'd2)
  );

  hemera_slice u_slice3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .bcast_valid    (bcast_valid[3]),
    .bcast_bin      (bcast_bin[3]),
    .bcast_data     (bcast_data[3]),
    .bcast_end      (bcast_end[3]),
    .slice_ready    (slice_ready[3]),
    .echo_valid     (slice_echo_valid[3]),
    .echo_ready     (slice_echo_ready[3]),
    .echo_data      (slice_echo_data[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_start  (ring_start[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_start (ring_start[4]),
    .slice_id       (2'd3)
  );

  // register the ring output
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      ring_out_data <= 8'h00;
      ring_out_start <= 1'b0;
    end else begin
      ring_out_data <= ring_data[4];
      ring_out_start <= ring_start[4];
    end
  end

  // The top's own chains are stitched by the flow.
  assign scan_out[1:0] = 2'b00;

endmodule
