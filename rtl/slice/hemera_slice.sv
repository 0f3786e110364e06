// HEMERA-RTS range slice

module hemera_slice #(
  parameter int TAPS_PER_CYCLE = 3
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        bcast_valid,
  input  logic [8:0]  bcast_bin,
  input  logic [31:0] bcast_data,
  input  logic        bcast_end,
  output logic        slice_ready,
  output logic        echo_valid,
  input  logic        echo_ready,
  output logic [31:0] echo_data,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_start,
  input  logic [1:0]  slice_id
);

  // scan chains are stitched in the flow
  assign scan_out = 2'b00;

  // resets
  logic core_rst_n;
  logic core_rst_sample_n;
  logic ring_sync_rst_n;

  hemera_reset_sync u_rst_sync_core (
    .clk          (clk),
    .rst_in_n     (rst_n),
    .test_mode    (test_mode),
    .rst_n        (core_rst_n),
    .rst_sample_n (core_rst_sample_n)
  );

  // The ring feeds no retained memory, so its sampled reset stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  hemera_reset_sync u_rst_sync_ring (
    .clk          (ring_clk),
    .rst_in_n     (ring_rst_n),
    .test_mode    (test_mode),
    .rst_n        (ring_sync_rst_n),
    .rst_sample_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // unit connections
  logic        acc_bank;
  logic [1:0]  acc_read_req;
  logic [7:0]  acc_read_addr;
  logic [1:0]  acc_write_req;
  logic [7:0]  acc_write_addr;
  logic [31:0] acc_write_data;
  logic        end_valid;
  logic        end_bank;
  logic [4:0]  end_shift;
  logic [31:0] bank_port_a_rdata [2];
  logic [31:0] bank_port_b_rdata [2];
  logic [31:0] port_a_data [2];
  logic [31:0] port_b_data [2];

  logic [1:0]  bank_full;
  logic [1:0]  bank_conv;
  logic [1:0]  bank_drain;
  logic [1:0]  bank_released;
  logic [1:0]  clear_req;
  logic [7:0]  clear_addr [2];
  logic        sweep_req;
  logic [7:0]  sweep_addr;

  logic        start_valid;
  logic        start_bank;
  logic        done_valid;
  logic        done_bank;
  logic        tap_valid;
  logic [5:0]  tap_index;
  logic [31:0] tap_word;
  logic        tap_busy;
  logic        tap_req;
  logic        tap_write;
  logic [5:0]  tap_addr;
  logic [63:0] tap_wdata;
  logic [63:0] tap_wmask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] tap_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] tap_data;
  logic [1:0]  sample_req;
  logic [7:0]  sample_addr;
  logic [1:0]  writeback_req;
  logic [7:0]  writeback_addr;
  logic [31:0] writeback_data;
  logic [7:0]  written_count;

  logic [1:0]  stream_a_req;
  logic [1:0]  stream_b_req;
  logic [7:0]  stream_addr;
  logic [7:0]  read_count [2];
  logic [1:0]  line_left;

  // accumulate contributions
  hemera_slice_accumulator u_accumulator (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_id    (slice_id),
    .bcast_valid (bcast_valid),
    .bcast_bin   (bcast_bin),
    .bcast_data  (bcast_data),
    .bcast_end   (bcast_end),
    .acc_bank    (acc_bank),
    .read_req    (acc_read_req),
    .read_addr   (acc_read_addr),
    .read_data_a (bank_port_a_rdata[0]),
    .read_data_b (bank_port_a_rdata[1]),
    .write_req   (acc_write_req),
    .write_addr  (acc_write_addr),
    .write_data  (acc_write_data),
    .end_valid   (end_valid),
    .end_bank    (end_bank),
    .end_shift   (end_shift)
  );

  // track bank use
  hemera_slice_bank_control u_bank_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .acc_bank      (acc_bank),
    .end_valid     (end_valid),
    .end_bank      (end_bank),
    .start_valid   (start_valid),
    .start_bank    (start_bank),
    .done_valid    (done_valid),
    .done_bank     (done_bank),
    .read_count    (read_count),
    .line_left     (line_left),
    .bank_full     (bank_full),
    .bank_conv     (bank_conv),
    .bank_drain    (bank_drain),
    .bank_released (bank_released),
    .clear_req     (clear_req),
    .clear_addr    (clear_addr),
    .sweep_req     (sweep_req),
    .sweep_addr    (sweep_addr),
    .slice_ready   (slice_ready)
  );

  // convolve finished lines
  hemera_slice_convolver #(
    .TAPS_PER_CYCLE (TAPS_PER_CYCLE)
  ) u_convolver (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_sample_n   (core_rst_sample_n),
    .test_mode      (test_mode),
    .bank_full      (bank_full),
    .start_valid    (start_valid),
    .start_bank     (start_bank),
    .done_valid     (done_valid),
    .done_bank      (done_bank),
    .end_valid      (end_valid),
    .end_bank       (end_bank),
    .end_shift      (end_shift),
    .tap_valid      (tap_valid),
    .tap_index      (tap_index),
    .tap_word       (tap_word),
    .tap_busy       (tap_busy),
    .tap_req        (tap_req),
    .tap_write      (tap_write),
    .tap_addr       (tap_addr),
    .tap_wdata      (tap_wdata),
    .tap_wmask      (tap_wmask),
    .tap_data       (tap_data),
    .sample_req     (sample_req),
    .sample_addr    (sample_addr),
    .sample_data_a  (port_a_data[0]),
    .sample_data_b  (port_a_data[1]),
    .writeback_req  (writeback_req),
    .writeback_addr (writeback_addr),
    .writeback_data (writeback_data),
    .written_count  (written_count)
  );

  // stream outputs
  hemera_slice_stream u_stream (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_conv     (bank_conv),
    .bank_drain    (bank_drain),
    .bank_released (bank_released),
    .written_count (written_count),
    .writeback_req (writeback_req),
    .port_a_data   (port_a_data),
    .port_b_data   (port_b_data),
    .read_a_req    (stream_a_req),
    .read_b_req    (stream_b_req),
    .read_addr     (stream_addr),
    .read_count    (read_count),
    .line_left     (line_left),
    .echo_valid    (echo_valid),
    .echo_ready    (echo_ready),
    .echo_data     (echo_data)
  );

  // ring node and tap transfer
  hemera_slice_registers u_registers (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (slice_id),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .tap_busy       (tap_busy),
    .tap_valid      (tap_valid),
    .tap_index      (tap_index),
    .tap_word       (tap_word)
  );

  // bank ports
  // Each requester owns a port only in the bank states that allow it, so the
  // requests on one port never overlap and are merged by AND-OR.
  logic        port_a_req [2];
  logic [7:0]  port_a_addr [2];
  logic        port_b_req [2];
  logic        port_b_write [2];
  logic [7:0]  port_b_addr [2];
  logic [31:0] port_b_wdata [2];
  logic [1:0]  acc_write_q;
  logic [1:0]  writeback_q;
  logic [31:0] writeback_data_q;

  // register the write data selects and the write-back data
  // Port B takes its write data unregistered, a cycle after the request,
  // because the accumulator's sum comes from its own register.
  always_ff @(posedge clk) begin
    acc_write_q <= acc_write_req;
    writeback_q <= writeback_req;
    writeback_data_q <= writeback_data;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    assign port_a_req[bank] = acc_read_req[bank] | sample_req[bank] | stream_a_req[bank];
    assign port_a_addr[bank] = ({8{acc_read_req[bank]}} & acc_read_addr)
                             | ({8{sample_req[bank]}} & sample_addr)
                             | ({8{stream_a_req[bank]}} & stream_addr);
    assign port_b_req[bank] = acc_write_req[bank] | writeback_req[bank] | stream_b_req[bank]
                            | clear_req[bank] | sweep_req;
    assign port_b_write[bank] = ~stream_b_req[bank];
    assign port_b_addr[bank] = ({8{acc_write_req[bank]}} & acc_write_addr)
                             | ({8{writeback_req[bank]}} & writeback_addr)
                             | ({8{stream_b_req[bank]}} & stream_addr)
                             | ({8{clear_req[bank]}} & clear_addr[bank])
                             | ({8{sweep_req}} & sweep_addr);
    assign port_b_wdata[bank] = ({32{acc_write_q[bank]}} & acc_write_data)
                              | ({32{writeback_q[bank]}} & writeback_data_q);
  end

  hemera_sram_2p_256x32 u_bank_a (
    .clk          (clk),
    .rst_sample_n (core_rst_sample_n),
    .a_req        (port_a_req[0]),
    .a_write      (1'b0),
    .a_addr       (port_a_addr[0]),
    .a_wdata      (32'h0000_0000),
    .a_rdata      (bank_port_a_rdata[0]),
    .b_req        (port_b_req[0]),
    .b_write      (port_b_write[0]),
    .b_addr       (port_b_addr[0]),
    .b_wdata      (port_b_wdata[0]),
    .b_rdata      (bank_port_b_rdata[0])
  );

  hemera_sram_2p_256x32 u_bank_b (
    .clk          (clk),
    .rst_sample_n (core_rst_sample_n),
    .a_req        (port_a_req[1]),
    .a_write      (1'b0),
    .a_addr       (port_a_addr[1]),
    .a_wdata      (32'h0000_0000),
    .a_rdata      (bank_port_a_rdata[1]),
    .b_req        (port_b_req[1]),
    .b_write      (port_b_write[1]),
    .b_addr       (port_b_addr[1]),
    .b_wdata      (port_b_wdata[1]),
    .b_rdata      (bank_port_b_rdata[1])
  );

  hemera_sram_1p_64x64 u_taps (
    .clk          (clk),
    .rst_sample_n (core_rst_sample_n),
    .req          (tap_req),
    .write        (tap_write),
    .addr         (tap_addr),
    .wdata        (tap_wdata),
    .wmask        (tap_wmask),
    .rdata        (tap_rdata)
  );

  // register read data beside the macros
  always_ff @(posedge clk) begin
    port_a_data[0] <= bank_port_a_rdata[0];
    port_a_data[1] <= bank_port_a_rdata[1];
    port_b_data[0] <= bank_port_b_rdata[0];
    port_b_data[1] <= bank_port_b_rdata[1];
    tap_data <= tap_rdata[31:0];
  end

endmodule
