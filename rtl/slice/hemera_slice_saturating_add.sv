// Accumulator read-add step

module hemera_slice_saturating_add (
  input  logic [31:0] bank_data_a,
  input  logic [31:0] bank_data_b,
  input  logic [31:0] sum_1,
  input  logic [31:0] sum_2,
  input  logic        take_bank_a,
  input  logic        take_bank_b,
  input  logic        take_sum_1,
  input  logic        take_sum_2,
  input  logic [31:0] contribution,
  output logic [31:0] result
);

  logic [31:0] old_value;

  // select the old value, one-hot
  assign old_value = ({32{take_sum_1}} & sum_1)
                   | ({32{take_sum_2}} & sum_2)
                   | ({32{take_bank_a}} & bank_data_a)
                   | ({32{take_bank_b}} & bank_data_b);

  // add I and Q with saturation
  assign result[15:0] = saturate(old_value[15:0], contribution[15:0]);
  assign result[31:16] = saturate(old_value[31:16], contribution[31:16]);

  function automatic logic [15:0] saturate(input logic [15:0] left, input logic [15:0] right);
    logic [16:0] total;
    total = {left[15], left} + {right[15], right};
    if (total[16] != total[15]) begin
      saturate = total[16] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate = total[15:0];
    end
  endfunction

endmodule
