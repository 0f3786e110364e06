// Radix-4 Booth digits of a tap part

module hemera_slice_booth_digits (
  input  logic [15:0] multiplier,
  output logic [23:0] digits
);

  // each digit is {negative, double, single}
  always_comb begin
    logic [16:0] padded;
    logic [2:0]  triple;
    padded = {multiplier, 1'b0};
    for (int i = 0; i < 8; i++) begin
      triple = padded[2 * i +: 3];
      digits[3 * i] = triple[1] ^ triple[0];
      digits[3 * i + 1] = (triple == 3'b011) | (triple == 3'b100);
      digits[3 * i + 2] = triple[2];
    end
  end

endmodule
