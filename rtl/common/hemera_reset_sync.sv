// Reset synchronizer

module hemera_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_sample_n
);

  logic [1:0] release_stages;
  logic [1:0] sample_stages;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // The sampled copy has no reset, so logic that resets from it changes
  // only at clock edges and never inside an SRAM setup window.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    sample_stages <= {sample_stages[0], rst_in_n};
  end
  /* verilator lint_on SYNCASYNCNET */

  assign rst_n = test_mode ? rst_in_n : release_stages[1];
  assign rst_sample_n = sample_stages[1];

endmodule
