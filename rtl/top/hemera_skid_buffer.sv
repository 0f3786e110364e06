// Input port buffer

module hemera_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_sample_n,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic             empty
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             head_free;
  logic             skid_valid_next;

  assign accept = in_valid & in_ready;
  assign head_free = ~out_valid | out_take;
  assign empty = ~out_valid & ~skid_valid;

  // keep one word behind the head
  // The ready flop drops one edge late, so a word can still arrive while
  // the head is held. The skid register takes it.
  always_comb begin
    if (head_free) begin
      skid_valid_next = skid_valid & accept;
    end else begin
      skid_valid_next = skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // close the port at once when a reset starts
  // Only the ready flop resets asynchronously. The buffer flops behind it
  // reset from the sampled reset, so they keep a full cycle between an
  // asynchronous event and the memory enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= rst_sample_n & allow & ~skid_valid_next;
    end
  end

  // move the data
  always_ff @(posedge clk) begin
    if (head_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (accept) begin
      skid_data <= in_data;
    end
  end

endmodule
