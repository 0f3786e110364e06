// Accumulator read-add step

module hemera_slice_read_add (
  input  logic [31:0] bank_data_a,
  input  logic [31:0] bank_data_b,
  input  logic [31:0] sum_1,
  input  logic [31:0] sum_2,
  input  logic        take_bank_a,
  input  logic        take_bank_b,
  input  logic        take_sum_1,
  input  logic        take_sum_2,
  input  logic [31:0] contribution,
  output logic [33:0] total
);

  logic [31:0] old_value;

  // select the old value, one-hot
  assign old_value = ({32{take_sum_1}} & sum_1)
                   | ({32{take_sum_2}} & sum_2)
                   | ({32{take_bank_a}} & bank_data_a)
                   | ({32{take_bank_b}} & bank_data_b);

  // add I and Q, saturated after the register
  assign total[16:0] = {old_value[15], old_value[15:0]} + {contribution[15], contribution[15:0]};
  assign total[33:17] = {old_value[31], old_value[31:16]} + {contribution[31], contribution[31:16]};

endmodule
