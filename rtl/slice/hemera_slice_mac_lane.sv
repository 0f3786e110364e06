// Complex multiply-accumulate lane

module hemera_slice_mac_lane (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [23:0] tap_digits_i,
  input  logic [23:0] tap_digits_q,
  input  logic        accumulate,
  input  logic        first,
  input  logic [38:0] rounding,
  output logic [38:0] total_i,
  output logic [38:0] total_q
);

  logic [38:0] real_sum;
  logic [38:0] real_carry;
  logic [38:0] imag_sum;
  logic [38:0] imag_carry;
  logic [38:0] real_sum_q;
  logic [38:0] real_carry_q;
  logic [38:0] imag_sum_q;
  logic [38:0] imag_carry_q;
  logic [38:0] real_base;
  logic [38:0] imag_base;

  // hI*XI - hQ*XQ
  hemera_slice_product_sum #(
    .SUBTRACT (1'b1)
  ) u_real (
    .multiplicand_1 (sample[15:0]),
    .digits_1       (tap_digits_i),
    .multiplicand_2 (sample[31:16]),
    .digits_2       (tap_digits_q),
    .sum            (real_sum),
    .carry          (real_carry)
  );

  // hI*XQ + hQ*XI
  hemera_slice_product_sum #(
    .SUBTRACT (1'b0)
  ) u_imag (
    .multiplicand_1 (sample[31:16]),
    .digits_1       (tap_digits_i),
    .multiplicand_2 (sample[15:0]),
    .digits_2       (tap_digits_q),
    .sum            (imag_sum),
    .carry          (imag_carry)
  );

  // register the carry-save pairs
  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // accumulate
  // The pairs are kept at the full 39 bits, so each total is the plain sum
  // mod 2^39. That is one bit more than the products need, because the
  // imaginary total reaches +2^37 (plus rounding) when every tap and sample
  // is -32768-32768j.
  assign real_base = first ? rounding : total_i;
  assign imag_base = first ? rounding : total_q;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      total_i <= add3(real_base, real_sum_q, real_carry_q);
      total_q <= add3(imag_base, imag_sum_q, imag_carry_q);
    end
  end

  // three operands through one 3:2 stage and one adder
  function automatic logic [38:0] add3(input logic [38:0] x, input logic [38:0] y, input logic [38:0] z);
    logic [38:0] partial;
    logic [38:0] carries;
    partial = x ^ y ^ z;
    carries = ((x & y) | (x & z) | (y & z)) << 1;
    add3 = partial + carries;
  endfunction

endmodule
