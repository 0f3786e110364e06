// Echo collection in range order

module hemera_echo_collect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       slice_valid,
  input  logic [3:0][31:0] slice_data,
  output logic [3:0]       slice_ready,
  output logic             echo_valid,
  input  logic             echo_ready,
  output logic [31:0]      echo_data
);

  localparam int DEPTH = 4;

  logic [1:0]             current;
  logic [6:0]             sample_count;
  logic                   move;
  logic [31:0]            move_data;
  logic [1:0]             current_next;
  logic [DEPTH-1:0][31:0] fifo;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             fill;
  logic [2:0]             fill_next;
  logic                   pop;
  logic                   advance;
  logic                   skid_valid;
  logic [31:0]            skid_data;

  // take a sample from the slice whose turn it is
  // Only that slice has a ready, so an OR of the gated data selects it.
  assign move = |(slice_valid & slice_ready);

  always_comb begin
    move_data = 32'd0;
    for (int index = 0; index < 4; index++) begin
      if (slice_ready[index]) begin
        move_data = move_data | slice_data[index];
      end
    end
  end

  // count 128 samples per slice
  assign current_next = (move && sample_count == 7'd127) ? current + 2'd1 : current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 2'd0;
      sample_count <= 7'd0;
    end else if (move) begin
      current <= current_next;
      sample_count <= sample_count + 7'd1;
    end
  end

  // buffer the samples
  // The slice ready is a flop, so a sample can arrive one edge after the
  // buffer fills. The ready therefore needs a free entry after the edge.
  assign pop = (fill != 3'd0) & ~(echo_valid & skid_valid);
  assign fill_next = fill + {2'd0, move} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 3'd0;
      slice_ready <= 4'd0;
    end else begin
      if (move) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill_next;
      for (int index = 0; index < 4; index++) begin
        slice_ready[index] <= (current_next == 2'(index)) & (fill_next < 3'(DEPTH));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo <= '0;
    end else if (move) begin
      fifo[write_pointer] <= move_data;
    end
  end

  // drive the port from two entries
  // echo_ready reaches only these flops, which advance when the sample at the
  // port has been taken or the port is empty.
  assign advance = ~echo_valid | echo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_valid <= 1'b0;
      echo_data <= 32'd0;
      skid_valid <= 1'b0;
      skid_data <= 32'd0;
    end else begin
      if (advance) begin
        echo_valid <= skid_valid | pop;
        echo_data <= skid_valid ? skid_data : fifo[read_pointer];
        skid_valid <= skid_valid & pop;
      end else begin
        skid_valid <= skid_valid | pop;
      end
      if (pop) begin
        skid_data <= fifo[read_pointer];
      end
    end
  end

endmodule
