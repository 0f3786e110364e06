// Carry-save sum of two products

module hemera_slice_product_sum #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [15:0] multiplicand_1,
  input  logic [23:0] digits_1,
  input  logic [15:0] multiplicand_2,
  input  logic [23:0] digits_2,
  output logic [38:0] sum,
  output logic [38:0] carry
);

  localparam int WIDTH = 39;

  // Each partial product has its sign bit inverted instead of extended. The
  // constant adds -2^(16+2i) for every one of the 16 rows (mod 2^39).
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 39'h7f_5556_0000;

  logic [WIDTH-1:0] rows [18];
  logic [WIDTH-1:0] level_1 [12];
  logic [WIDTH-1:0] level_2 [8];
  logic [WIDTH-1:0] level_3 [6];
  logic [WIDTH-1:0] level_4 [4];
  logic [WIDTH-1:0] level_5 [3];

  // build the Booth rows
  logic [WIDTH-1:0] negate_1;
  logic [WIDTH-1:0] negate_2;

  for (genvar i = 0; i < 8; i++) begin : g_row
    assign rows[i] = booth_row(multiplicand_1, digits_1[3 * i +: 3], 1'b0, i);
    assign rows[8 + i] = booth_row(multiplicand_2, digits_2[3 * i +: 3], SUBTRACT, i);
    assign negate_1[2 * i] = digits_1[3 * i + 2];
    assign negate_1[2 * i + 1] = 1'b0;
    assign negate_2[2 * i] = digits_2[3 * i + 2] ^ SUBTRACT;
    assign negate_2[2 * i + 1] = 1'b0;
  end

  assign negate_1[WIDTH-1:16] = '0;
  assign negate_2[WIDTH-1:16] = '0;
  assign rows[16] = negate_1 | SIGN_CONSTANT;
  assign rows[17] = negate_2;

  // reduce 18 rows to two
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      level_1[2 * i] = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
      level_1[2 * i + 1] = majority(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    for (int i = 0; i < 4; i++) begin
      level_2[2 * i] = level_1[3 * i] ^ level_1[3 * i + 1] ^ level_1[3 * i + 2];
      level_2[2 * i + 1] = majority(level_1[3 * i], level_1[3 * i + 1], level_1[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      level_3[2 * i] = level_2[3 * i] ^ level_2[3 * i + 1] ^ level_2[3 * i + 2];
      level_3[2 * i + 1] = majority(level_2[3 * i], level_2[3 * i + 1], level_2[3 * i + 2]);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];
    for (int i = 0; i < 2; i++) begin
      level_4[2 * i] = level_3[3 * i] ^ level_3[3 * i + 1] ^ level_3[3 * i + 2];
      level_4[2 * i + 1] = majority(level_3[3 * i], level_3[3 * i + 1], level_3[3 * i + 2]);
    end
    level_5[0] = level_4[0] ^ level_4[1] ^ level_4[2];
    level_5[1] = majority(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
    sum = level_5[0] ^ level_5[1] ^ level_5[2];
    carry = majority(level_5[0], level_5[1], level_5[2]);
  end

  // one row: the selected multiple, its sign bit inverted
  function automatic logic [WIDTH-1:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] digit,
                                                 input logic invert, input int position);
    logic [16:0] multiple;
    logic [16:0] signed_multiple;
    multiple = ({17{digit[0]}} & {multiplicand[15], multiplicand})
             | ({17{digit[1]}} & {multiplicand, 1'b0});
    signed_multiple = (digit[2] ^ invert) ? ~multiple : multiple;
    booth_row = WIDTH'({~signed_multiple[16], signed_multiple[15:0]}) << (2 * position);
  endfunction

  // shifted majority, the carry of a 3:2 compressor
  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                input logic [WIDTH-1:0] z);
    majority = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

endmodule
