// Slice ring registers

module hemera_slice_registers (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_start,
  input  logic        tap_busy,
  output logic        tap_valid,
  output logic [5:0]  tap_index,
  output logic [31:0] tap_word
);

  localparam logic [7:0] ADDR_TAP_INDEX = 8'h00;
  localparam logic [7:0] ADDR_TAP0 = 8'h01;
  localparam logic [7:0] ADDR_TAP1 = 8'h02;
  localparam logic [7:0] ADDR_TAP2 = 8'h03;
  localparam logic [7:0] ADDR_TAP3 = 8'h04;
  localparam logic [7:0] ADDR_TAP_APPLY = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h0c;

  logic [7:0] reg_addr;
  logic       reg_write;
  logic [7:0] reg_wdata;
  logic       reg_strobe;
  logic [7:0] reg_rdata;
  logic       reg_served;
  logic [5:0] index;
  logic [7:0] tap_byte [4];
  logic       transfer_pending;
  logic       busy_ring;
  logic       pending;
  logic       apply;
  logic [1:0] tap_select;

  hemera_ring_node u_node (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .node_id    (3'd1 + {1'b0, slice_id}),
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

  // A tap stays pending until the core has written it, so a second apply
  // cannot overwrite a word that still waits for an idle convolver.
  hemera_sync u_sync_tap_busy (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (tap_busy),
    .q     (busy_ring)
  );

  assign pending = transfer_pending | busy_ring;

  // decode
  assign tap_select = reg_addr[1:0] - 2'd1;

  always_comb begin
    reg_rdata = 8'h00;
    reg_served = 1'b0;
    case (reg_addr)
      ADDR_TAP_INDEX: begin
        reg_rdata = {2'b00, index};
        reg_served = 1'b1;
      end
      ADDR_TAP0, ADDR_TAP1, ADDR_TAP2, ADDR_TAP3: begin
        reg_rdata = tap_byte[tap_select];
        reg_served = 1'b1;
      end
      ADDR_TAP_APPLY: begin
        reg_served = ~reg_write | ~pending;
      end
      ADDR_STATUS: begin
        reg_rdata = {7'b0000000, pending};
        reg_served = ~reg_write;
      end
      default: begin
        reg_served = 1'b0;
      end
    endcase
  end

  assign apply = reg_strobe & reg_write & reg_served & (reg_addr == ADDR_TAP_APPLY);

  // staging registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      index <= '0;
      tap_byte[0] <= '0;
      tap_byte[1] <= '0;
      tap_byte[2] <= '0;
      tap_byte[3] <= '0;
    end else if (reg_strobe & reg_write & reg_served) begin
      case (reg_addr)
        ADDR_TAP_INDEX: index <= reg_wdata[5:0];
        ADDR_TAP0: tap_byte[0] <= reg_wdata;
        ADDR_TAP1: tap_byte[1] <= reg_wdata;
        ADDR_TAP2: tap_byte[2] <= reg_wdata;
        ADDR_TAP3: tap_byte[3] <= reg_wdata;
        ADDR_TAP_APPLY: index <= index + 6'd1;
        default: ;
      endcase
    end
  end

  // move index and word to the core
  hemera_set_transfer #(
    .WIDTH (38)
  ) u_transfer (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .start      (apply),
    .data       ({index, tap_byte[3], tap_byte[2], tap_byte[1], tap_byte[0]}),
    .pending    (transfer_pending),
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (tap_valid),
    .q          ({tap_index, tap_word})
  );

endmodule
