// Phase table wrapper

module hemera_sram_1p_256x32 (
  input  logic        clk,
  input  logic        rst_sample_n,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;

  // register address and data
  // No reset here: an asynchronous reset must never move the address or
  // data inside the macro's setup window.
  always_ff @(posedge clk) begin
    if (req) begin
      addr_q <= addr;
    end
    if (req & write) begin
      wdata_q <= wdata;
    end
  end

  // register the enables, cleared from the sampled reset
  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= req;
      wen_q <= req & write;
      ren_q <= req & ~write;
    end
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
