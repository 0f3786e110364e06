// Slice bank states and clearing

module hemera_slice_bank_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       acc_bank,
  input  logic       end_valid,
  input  logic       end_bank,
  input  logic       start_valid,
  input  logic       start_bank,
  input  logic       done_valid,
  input  logic       done_bank,
  input  logic [7:0] read_count [2],
  input  logic [1:0] line_left,
  output logic [1:0] bank_full,
  output logic [1:0] bank_conv,
  output logic [1:0] bank_drain,
  output logic [1:0] bank_released,
  output logic [1:0] clear_req,
  output logic [7:0] clear_addr [2],
  output logic       sweep_req,
  output logic [7:0] sweep_addr,
  output logic       slice_ready
);

  typedef enum logic [1:0] {
    FREE  = 2'd0,
    FULL  = 2'd1,
    CONV  = 2'd2,
    DRAIN = 2'd3
  } bank_state_t;

  bank_state_t state [2];
  logic        sweep_done;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic clear_low;
    logic clear_done;
    logic left_seen;

    assign bank_full[bank] = state[bank] == FULL;
    assign bank_conv[bank] = state[bank] == CONV;
    assign bank_drain[bank] = state[bank] == DRAIN;

    // Words 128 to 190 are cleared first. A word below 128 is cleared only
    // after the stream has issued its read, one cycle or more earlier.
    assign clear_req[bank] = bank_drain[bank] & ~clear_done
                           & (~clear_low | (clear_addr[bank] < read_count[bank]));
    assign bank_released[bank] = bank_drain[bank] & clear_done & left_seen;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[bank] <= FREE;
        clear_addr[bank] <= '0;
        clear_low <= 1'b0;
        clear_done <= 1'b0;
        left_seen <= 1'b0;
      end else begin
        if (line_left[bank]) begin
          left_seen <= 1'b1;
        end else if (bank_released[bank]) begin
          left_seen <= 1'b0;
        end

        case (state[bank])
          FREE: begin
            if (end_valid & (end_bank == 1'(bank))) begin
              state[bank] <= FULL;
            end
          end
          FULL: begin
            if (start_valid & (start_bank == 1'(bank))) begin
              state[bank] <= CONV;
            end
          end
          CONV: begin
            if (done_valid & (done_bank == 1'(bank))) begin
              state[bank] <= DRAIN;
              clear_addr[bank] <= 8'd128;
              clear_low <= 1'b0;
              clear_done <= 1'b0;
            end
          end
          DRAIN: begin
            if (bank_released[bank]) begin
              state[bank] <= FREE;
            end
          end
        endcase

        // step the clear pointer
        if (clear_req[bank]) begin
          if (~clear_low & (clear_addr[bank] == 8'd190)) begin
            clear_addr[bank] <= 8'd0;
            clear_low <= 1'b1;
          end else if (clear_low & (clear_addr[bank] == 8'd127)) begin
            clear_done <= 1'b1;
          end else begin
            clear_addr[bank] <= clear_addr[bank] + 8'd1;
          end
        end
      end
    end
  end

  // sweep both banks after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= '0;
      sweep_done <= 1'b0;
    end else if (~sweep_done) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        sweep_done <= 1'b1;
      end
    end
  end

  assign sweep_req = ~sweep_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= sweep_done & (state[acc_bank] == FREE);
    end
  end

endmodule
