// Radix-4 Booth digits of a tap part

module hemera_slice_booth_digits (
  input  logic [15:0] multiplier,
  output logic [23:0] digits
);

  logic [16:0] padded;

  assign padded = {multiplier, 1'b0};

  // each digit is {negative, double, single}
  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic [2:0] triple;

    assign triple = padded[2 * i +: 3];
    assign digits[3 * i] = triple[1] ^ triple[0];
    assign digits[3 * i + 1] = (triple == 3'b011) | (triple == 3'b100);
    assign digits[3 * i + 2] = triple[2];
  end

endmodule
