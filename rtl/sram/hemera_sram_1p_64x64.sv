// Single-port 64x64 SRAM wrapper

module hemera_sram_1p_64x64 (
  input  logic        clk,
  input  logic        rst_sample_n,
  input  logic        req,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [5:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;

  // register address, data and mask
  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
    wmask_q <= wmask;
  end

  // register enables, cleared by the sampled reset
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

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

endmodule
