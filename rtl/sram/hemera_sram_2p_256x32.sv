// Two-port 256x32 SRAM wrapper

module hemera_sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_sample_n,
  input  logic        a_req,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_req,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic [7:0]  a_addr_q;
  logic [31:0] a_wdata_q;
  logic        a_men_q;
  logic        a_wen_q;
  logic        a_ren_q;
  logic [7:0]  b_addr_q;
  logic        b_men_q;
  logic        b_wen_q;
  logic        b_ren_q;

  // register address and data
  // Port B's write data arrives already registered. The slice registers the
  // raw sum and saturates it on the way in, which keeps the saturation out of
  // the read-add-write loop.
  always_ff @(posedge clk) begin
    a_addr_q <= a_addr;
    a_wdata_q <= a_wdata;
    b_addr_q <= b_addr;
  end

  // register enables, cleared by the sampled reset
  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      a_ren_q <= 1'b0;
      b_men_q <= 1'b0;
      b_wen_q <= 1'b0;
      b_ren_q <= 1'b0;
    end else begin
      a_men_q <= a_req;
      a_wen_q <= a_req & a_write;
      a_ren_q <= a_req & ~a_write;
      b_men_q <= b_req;
      b_wen_q <= b_req & b_write;
      b_ren_q <= b_req & ~b_write;
    end
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_q),
    .A_WEN       (a_wen_q),
    .A_REN       (a_ren_q),
    .A_ADDR      (a_addr_q),
    .A_DIN       (a_wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (clk),
    .B_MEN       (b_men_q),
    .B_WEN       (b_wen_q),
    .B_REN       (b_ren_q),
    .B_ADDR      (b_addr_q),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );

endmodule
