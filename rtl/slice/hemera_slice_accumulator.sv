// Slice accumulator

module hemera_slice_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,
  input  logic        bcast_valid,
  input  logic [8:0]  bcast_bin,
  input  logic [31:0] bcast_data,
  input  logic        bcast_end,
  output logic        acc_bank,
  output logic [1:0]  read_req,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data_a,
  input  logic [31:0] read_data_b,
  output logic [1:0]  write_req,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        end_valid,
  output logic        end_bank,
  output logic [4:0]  end_shift
);

  // broadcast registers
  logic        in_valid;
  logic        in_end;
  logic [8:0]  in_bin;
  logic [31:0] in_data;

  // contribution pipeline
  logic        hit_0;
  logic [7:0]  word_0;
  logic        hit_1;
  logic        end_1;
  logic        bank_1;
  logic [7:0]  word_1;
  logic [31:0] data_1;
  logic        hit_2;
  logic        end_2;
  logic        bank_2;
  logic [7:0]  word_2;
  logic [31:0] data_2;

  // recent sums
  logic        sum_valid_1;
  logic        sum_bank_1;
  logic [7:0]  sum_word_1;
  logic [33:0] sum_raw_1;
  logic [31:0] sum_1;
  logic [31:0] sum_2;

  // old value selects, one-hot
  logic        take_sum_1;
  logic        take_sum_2;
  logic        take_bank_a;
  logic        take_bank_b;

  logic signed [10:0] window_index;
  logic        same_as_2;
  logic        same_as_sum_1;
  logic [33:0] total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_end <= 1'b0;
    end else begin
      in_valid <= bcast_valid;
      in_end <= bcast_end;
    end
  end

  always_ff @(posedge clk) begin
    in_bin <= bcast_bin;
    in_data <= bcast_data;
  end

  // window check
  assign window_index = $signed({2'b00, in_bin}) + 11'sd63 - $signed({2'b00, slice_id, 7'b0000000});
  assign hit_0 = in_valid & (window_index >= 11'sd0) & (window_index <= 11'sd190);
  assign word_0 = window_index[7:0];

  // ping-pong pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_bank <= 1'b0;
    end else if (in_end) begin
      acc_bank <= ~acc_bank;
    end
  end

  // read the old value
  // The contribution two ahead writes its sum in this cycle, so a read of
  // the same word would collide in the macro. The read is dropped and the
  // sum is forwarded instead.
  always_comb begin
    read_req = 2'b00;
    if (hit_0 & ~(hit_2 & (bank_2 == acc_bank) & (word_2 == word_0))) begin
      read_req[acc_bank] = 1'b1;
    end
  end

  assign read_addr = word_0;

  // advance the pipeline
  assign same_as_2 = hit_2 & (bank_2 == bank_1) & (word_2 == word_1);
  assign same_as_sum_1 = sum_valid_1 & (sum_bank_1 == bank_1) & (sum_word_1 == word_1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_1 <= 1'b0;
      end_1 <= 1'b0;
      hit_2 <= 1'b0;
      end_2 <= 1'b0;
      take_sum_1 <= 1'b0;
      take_sum_2 <= 1'b0;
      take_bank_a <= 1'b0;
      take_bank_b <= 1'b0;
      sum_valid_1 <= 1'b0;
    end else begin
      hit_1 <= hit_0;
      end_1 <= in_end;
      hit_2 <= hit_1;
      end_2 <= end_1;
      take_sum_1 <= same_as_2;
      take_sum_2 <= ~same_as_2 & same_as_sum_1;
      take_bank_a <= ~same_as_2 & ~same_as_sum_1 & ~bank_1;
      take_bank_b <= ~same_as_2 & ~same_as_sum_1 & bank_1;
      sum_valid_1 <= hit_2;
    end
  end

  always_ff @(posedge clk) begin
    bank_1 <= acc_bank;
    word_1 <= word_0;
    data_1 <= in_data;
    bank_2 <= bank_1;
    word_2 <= word_1;
    data_2 <= data_1;
    sum_bank_1 <= bank_2;
    sum_word_1 <= word_2;
    sum_raw_1 <= total;
    sum_2 <= sum_1;
  end

  // add to the old value
  // The macro read data enters this step without a register, so the loop from
  // the macro output through the add into the sum register must close in one
  // cycle. The sum is registered before saturation to keep that loop short.
  hemera_slice_read_add u_add (
    .bank_data_a  (read_data_a),
    .bank_data_b  (read_data_b),
    .sum_1        (sum_1),
    .sum_2        (sum_2),
    .take_bank_a  (take_bank_a),
    .take_bank_b  (take_bank_b),
    .take_sum_1   (take_sum_1),
    .take_sum_2   (take_sum_2),
    .contribution (data_2),
    .total        (total)
  );

  // saturate the registered sum
  assign sum_1[15:0] = saturate(sum_raw_1[16:0]);
  assign sum_1[31:16] = saturate(sum_raw_1[33:17]);

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      saturate = value[16] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // write the new value
  // Request and address go to the bank's input registers a cycle ahead of the
  // data, which leaves the saturated sum register in this cycle.
  always_comb begin
    write_req = 2'b00;
    write_req[bank_2] = hit_2;
  end

  assign write_addr = word_2;
  assign write_data = sum_1;

  // end token leaves behind the last write
  assign end_valid = end_2;
  assign end_bank = bank_2;
  assign end_shift = data_2[4:0];

endmodule
