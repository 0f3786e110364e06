// Settings transfer between clocks

module hemera_set_transfer #(
  parameter int WIDTH = 8
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] data,
  output logic             pending,
  input  logic             clk,
  input  logic             rst_n,
  output logic             valid,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             ack_ring;
  logic             request_core;
  logic             ack;

  // hold the word
  // The held word has no reset, so a ring reset during a capture cannot
  // change the word that the core is taking.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      held <= data;
    end
  end

  // ring side request
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_ring) begin
      request <= 1'b0;
    end
  end

  hemera_sync u_sync_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_ring)
  );

  assign pending = request | ack_ring;

  // core side capture
  hemera_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      valid <= 1'b0;
      q <= '0;
    end else begin
      ack <= request_core;
      valid <= request_core & ~ack;
      if (request_core & ~ack) begin
        q <= held;
      end
    end
  end

endmodule
