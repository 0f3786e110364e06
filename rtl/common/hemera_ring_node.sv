// Control ring node

module hemera_ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] node_id,
  input  logic [7:0] in_data,
  input  logic       in_start,
  output logic [7:0] out_data,
  output logic       out_start,
  output logic [7:0] reg_addr,
  output logic       reg_write,
  output logic [7:0] reg_wdata,
  output logic       reg_strobe,
  input  logic [7:0] reg_rdata,
  input  logic       reg_served
);

  localparam logic [2:0] IDLE_INDEX = 3'd4;

  logic [2:0] next_index;
  logic [2:0] byte_index;
  logic       frame_match;
  logic       frame_served;
  logic [7:0] forward_data;

  // position of the byte at the input
  assign byte_index = in_start ? 3'd0 : next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= IDLE_INDEX;
    end else if (in_start) begin
      next_index <= 3'd1;
    end else if (next_index != IDLE_INDEX) begin
      next_index <= next_index + 3'd1;
    end
  end

  // capture header and address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_match <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= 8'h00;
    end else begin
      if (byte_index == 3'd0) begin
        frame_match <= in_data[2:0] == node_id;
        reg_write <= in_data[7];
      end
      if (byte_index == 3'd1) begin
        reg_addr <= in_data;
      end
    end
  end

  assign reg_wdata = in_data;
  assign reg_strobe = frame_match & (byte_index == 3'd2);

  // remember service for the status byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_served <= 1'b0;
    end else if (byte_index == 3'd2) begin
      frame_served <= reg_strobe & reg_served;
    end
  end

  // replace read data and mark status
  logic replace;

  assign replace = reg_strobe & reg_served & ~reg_write;
  assign forward_data[7:1] = replace ? reg_rdata[7:1] : in_data[7:1];
  assign forward_data[0] = replace ? reg_rdata[0] : in_data[0] | ((byte_index == 3'd3) & frame_served);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 8'h00;
      out_start <= 1'b0;
    end else begin
      out_data <= forward_data;
      out_start <= in_start;
    end
  end

endmodule
