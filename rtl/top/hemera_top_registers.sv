// Top ring registers and settings transfers

module hemera_top_registers (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_start,
  input  logic        core_request,
  input  logic        core_ready,
  output logic        pulse_set_valid,
  output logic [28:0] pulse_set,
  output logic        load_set_valid,
  output logic [12:0] load_set
);

  localparam logic [7:0] ADDR_K0          = 8'h00;
  localparam logic [7:0] ADDR_K1          = 8'h01;
  localparam logic [7:0] ADDR_K2          = 8'h02;
  localparam logic [7:0] ADDR_SHIFT       = 8'h03;
  localparam logic [7:0] ADDR_PULSE_APPLY = 8'h04;
  localparam logic [7:0] ADDR_LOAD_TARGET = 8'h08;
  localparam logic [7:0] ADDR_LOAD_ADDR0  = 8'h09;
  localparam logic [7:0] ADDR_LOAD_ADDR1  = 8'h0A;
  localparam logic [7:0] ADDR_LOAD_APPLY  = 8'h0B;
  localparam logic [7:0] ADDR_STATUS      = 8'h0C;

  localparam logic [28:0] PULSE_DEFAULT = {5'd15, 24'd0};

  logic [7:0]  reg_addr;
  logic        reg_write;
  logic [7:0]  reg_wdata;
  logic        reg_strobe;
  logic [7:0]  reg_rdata;
  logic        reg_served;
  logic        mapped;
  logic        writable;
  logic        write_enable;

  logic [23:0] k_stage;
  logic [4:0]  shift_stage;
  logic        target_stage;
  logic [11:0] address_stage;
  logic [28:0] pulse_applied;
  logic        defaults_pending;

  logic        request_ring;
  logic        ready_ring;
  logic        pulse_pending;
  logic        load_pending;
  logic        pulse_apply;
  logic        pulse_start;
  logic [28:0] pulse_start_data;
  logic        load_start;

  hemera_ring_node u_node (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .node_id    (3'd0),
    .in_data    (ring_in_data),
    .in_start   (ring_in_start),
    .out_data   (ring_out_data),
    .out_start  (ring_out_start),
    .reg_addr   (reg_addr),
    .reg_write  (reg_write),
    .reg_wdata  (reg_wdata),
    .reg_strobe (reg_strobe),
    .reg_rdata  (reg_rdata),
    .reg_served (reg_served)
  );

  // decode the register map
  always_comb begin
    mapped = 1'b1;
    writable = 1'b1;
    reg_rdata = 8'h00;
    case (reg_addr)
      ADDR_K0: begin
        reg_rdata = k_stage[7:0];
      end
      ADDR_K1: begin
        reg_rdata = k_stage[15:8];
      end
      ADDR_K2: begin
        reg_rdata = k_stage[23:16];
      end
      ADDR_SHIFT: begin
        reg_rdata = {3'd0, shift_stage};
      end
      ADDR_PULSE_APPLY: begin
        writable = ~pulse_pending;
      end
      ADDR_LOAD_TARGET: begin
        reg_rdata = {7'd0, target_stage};
      end
      ADDR_LOAD_ADDR0: begin
        reg_rdata = address_stage[7:0];
      end
      ADDR_LOAD_ADDR1: begin
        reg_rdata = {4'd0, address_stage[11:8]};
      end
      ADDR_LOAD_APPLY: begin
        writable = ~load_pending;
      end
      ADDR_STATUS: begin
        reg_rdata = {5'd0, ready_ring, load_pending, pulse_pending};
        writable = 1'b0;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // serve a read of any mapped address and a write where it is accepted
  assign reg_served = mapped & (~reg_write | writable);
  assign write_enable = reg_strobe & reg_write & reg_served;

  // write the staging registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      k_stage <= PULSE_DEFAULT[23:0];
      shift_stage <= PULSE_DEFAULT[28:24];
      target_stage <= 1'b0;
      address_stage <= 12'd0;
    end else if (write_enable) begin
      case (reg_addr)
        ADDR_K0: begin
          k_stage[7:0] <= reg_wdata;
        end
        ADDR_K1: begin
          k_stage[15:8] <= reg_wdata;
        end
        ADDR_K2: begin
          k_stage[23:16] <= reg_wdata;
        end
        ADDR_SHIFT: begin
          shift_stage <= reg_wdata[4:0];
        end
        ADDR_LOAD_TARGET: begin
          target_stage <= reg_wdata[0];
        end
        ADDR_LOAD_ADDR0: begin
          address_stage[7:0] <= reg_wdata;
        end
        ADDR_LOAD_ADDR1: begin
          address_stage[11:8] <= reg_wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // start pulse set transfers
  // An apply sends the staging registers. After a ring reset the defaults
  // go out once, and while the core asks after its own reset the last
  // applied set goes out again.
  assign pulse_apply = write_enable & (reg_addr == ADDR_PULSE_APPLY);
  assign pulse_start = pulse_apply | (~pulse_pending & (defaults_pending | request_ring));
  assign pulse_start_data = pulse_apply ? {shift_stage, k_stage} : pulse_applied;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pulse_applied <= PULSE_DEFAULT;
      defaults_pending <= 1'b1;
    end else begin
      if (pulse_apply) begin
        pulse_applied <= {shift_stage, k_stage};
      end
      if (pulse_start) begin
        defaults_pending <= 1'b0;
      end
    end
  end

  hemera_sync u_sync_core_request (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_request),
    .q     (request_ring)
  );

  hemera_sync u_sync_core_ready (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (ready_ring)
  );

  hemera_set_transfer #(
    .WIDTH (29)
  ) u_transfer_pulse (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .start      (pulse_start),
    .data       (pulse_start_data),
    .pending    (pulse_pending),
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (pulse_set_valid),
    .q          (pulse_set)
  );

  // start load set transfers
  assign load_start = write_enable & (reg_addr == ADDR_LOAD_APPLY);

  hemera_set_transfer #(
    .WIDTH (13)
  ) u_transfer_load (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .start      (load_start),
    .data       ({target_stage, address_stage}),
    .pending    (load_pending),
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (load_set_valid),
    .q          (load_set)
  );

endmodule
