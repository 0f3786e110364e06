// Slice echo stream

module hemera_slice_stream #(
  parameter int DEPTH = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      bank_conv,
  input  logic [1:0]      bank_drain,
  input  logic [1:0]      bank_released,
  input  logic [7:0]      written_count,
  input  logic [1:0]      writeback_req,
  input  logic [31:0]     port_a_data [2],
  input  logic [31:0]     port_b_data [2],
  output logic [1:0]      read_a_req,
  output logic [1:0]      read_b_req,
  output logic [7:0]      read_addr,
  output logic [7:0]      read_count [2],
  output logic [1:0]      line_left,
  output logic            echo_valid,
  input  logic            echo_ready,
  output logic [31:0]     echo_data
);

  localparam int BUFFER = DEPTH - 1;
  localparam int POINTER = (BUFFER > 1) ? $clog2(BUFFER) : 1;
  localparam int CREDIT = $clog2(DEPTH + 1);

  logic              stream_bank;
  logic [6:0]        read_index;
  logic [1:0]        reads_done;
  logic [CREDIT-1:0] credit_used;
  logic              pop;
  logic              room;
  logic              issue_a;
  logic              issue_b;
  logic              issue;

  // issue reads while the queue has room
  // Port B serves the stream only while the line is still being convolved,
  // in cycles without a write-back, and only for outputs already written.
  assign pop = echo_valid & echo_ready;
  assign room = (credit_used - CREDIT'(pop)) < CREDIT'(DEPTH);
  assign issue_a = room & bank_drain[stream_bank];
  assign issue_b = room & bank_conv[stream_bank] & ({1'b0, read_index} < written_count)
                 & ~writeback_req[stream_bank];
  assign issue = issue_a | issue_b;

  always_comb begin
    read_a_req = 2'b00;
    read_b_req = 2'b00;
    read_a_req[stream_bank] = issue_a;
    read_b_req[stream_bank] = issue_b;
  end

  assign read_addr = {1'b0, read_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_bank <= 1'b0;
      read_index <= '0;
      reads_done <= 2'b00;
      credit_used <= '0;
    end else begin
      credit_used <= credit_used + CREDIT'(issue) - CREDIT'(pop);
      reads_done <= reads_done & ~bank_released;
      if (issue) begin
        read_index <= read_index + 7'd1;
        if (read_index == 7'd127) begin
          stream_bank <= ~stream_bank;
          reads_done[stream_bank] <= 1'b1;
        end
      end
    end
  end

  // report read progress per bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (reads_done[bank]) begin
        read_count[bank] = 8'd128;
      end else if (stream_bank == 1'(bank)) begin
        read_count[bank] = {1'b0, read_index};
      end else begin
        read_count[bank] = 8'd0;
      end
    end
  end

  // follow reads to the captured data
  logic [3:1] fetch_valid;
  logic [3:1] fetch_bank;
  logic [3:1] fetch_port_b;
  logic       push;
  logic [31:0] push_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
      fetch_bank <= '0;
      fetch_port_b <= '0;
    end else begin
      fetch_valid <= {fetch_valid[2:1], issue};
      fetch_bank <= {fetch_bank[2:1], stream_bank};
      fetch_port_b <= {fetch_port_b[2:1], issue_b};
    end
  end

  assign push = fetch_valid[3];
  assign push_data = fetch_port_b[3] ? port_b_data[fetch_bank[3]] : port_a_data[fetch_bank[3]];

  // queue behind the output register
  logic [31:0]        buffer [BUFFER];
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [CREDIT-1:0]  stored;
  logic               load_output;
  logic               from_buffer;
  logic               bypass;
  logic               buffer_push;

  assign load_output = ~echo_valid | pop;
  assign from_buffer = load_output & (stored != '0);
  assign bypass = load_output & (stored == '0) & push;
  assign buffer_push = push & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_valid <= 1'b0;
      echo_data <= '0;
      head <= '0;
      tail <= '0;
      stored <= '0;
    end else begin
      if (load_output) begin
        echo_valid <= from_buffer | bypass;
      end
      if (from_buffer) begin
        echo_data <= buffer[head];
        head <= next_pointer(head);
      end else if (bypass) begin
        echo_data <= push_data;
      end
      if (buffer_push) begin
        tail <= next_pointer(tail);
      end
      stored <= stored + CREDIT'(buffer_push) - CREDIT'(from_buffer);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[tail] <= push_data;
    end
  end

  // count outputs that have left
  logic [6:0] left_index;
  logic       left_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_index <= '0;
      left_bank <= 1'b0;
    end else if (pop) begin
      left_index <= left_index + 7'd1;
      if (left_index == 7'd127) begin
        left_bank <= ~left_bank;
      end
    end
  end

  always_comb begin
    line_left = 2'b00;
    line_left[left_bank] = pop & (left_index == 7'd127);
  end

  function automatic logic [POINTER-1:0] next_pointer(input logic [POINTER-1:0] pointer);
    if (pointer == POINTER'(BUFFER - 1)) begin
      next_pointer = '0;
    end else begin
      next_pointer = pointer + POINTER'(1);
    end
  endfunction

endmodule
