// Motion intake and pulse sequencing

module hemera_pulse_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sample_n,
  input  logic        motion_valid,
  output logic        motion_ready,
  input  logic [63:0] motion_data,
  input  logic [3:0]  slice_ready,
  input  logic        pulse_set_valid,
  input  logic [28:0] pulse_set,
  input  logic        load_idle,
  input  logic        front_busy,
  input  logic        end_in_flight,
  input  logic        end_sent,
  output logic        core_ready,
  output logic        set_request,
  output logic        load_allow,
  output logic        read_valid,
  output logic [11:0] read_index,
  output logic        end_valid,
  output logic [4:0]  end_shift,
  output logic        aspect_valid,
  output logic [9:0]  aspect_index,
  output logic [16:0] delta,
  output logic [23:0] k,
  output logic [31:0] offset
);

  typedef enum logic [1:0] {
    IDLE,
    ASPECT,
    WAIT,
    READ
  } state_t;

  localparam logic [21:0] DELTA_STEP = 22'd411775;

  state_t      state;
  logic        word_valid;
  logic [92:0] word;
  logic        motion_accept;
  logic        take;
  logic [15:0] aspect;
  logic [11:0] last_index;
  logic        count_zero;
  logic [21:0] delta_high;
  logic [21:0] delta_low;
  logic [1:0]  settle_count;
  logic [3:0]  end_age;
  logic        sample_allowed;
  logic        slices_ok;
  logic        set_received;
  logic [3:0]  slices_seen;

  // accept one motion word per pulse
  // The ready flop falls on the accepting edge itself, so a second word can
  // never arrive behind a held one and the port needs no skid register. The
  // next word is accepted once the reads of the previous pulse are done.
  assign motion_accept = motion_valid & motion_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      motion_ready <= 1'b0;
    end else begin
      motion_ready <= rst_sample_n & core_ready & (state == IDLE) & ~word_valid & ~motion_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= (word_valid & ~take) | motion_accept;
    end
  end

  // take the pulse set together with the motion word
  // A pulse uses the set that the core held when the port accepted its word.
  // The register follows the port while it holds no word, which keeps
  // motion_valid off the enables of these 93 flops.
  always_ff @(posedge clk) begin
    if (!word_valid) begin
      word <= {pulse_set, motion_data};
    end
  end

  // start the pulse once the previous one no longer needs its settings
  assign take = (state == IDLE) & word_valid & ~front_busy & ~end_valid;

  // keep loads off the memories from acceptance until the end token leaves
  // The load ready flop must fall on the edge that accepts a motion word, so
  // the motion handshake feeds it directly.
  assign load_allow = core_ready & (state == IDLE) & ~word_valid & ~motion_accept & ~end_valid & ~end_in_flight;

  // latch the pulse
  always_ff @(posedge clk) begin
    if (take) begin
      aspect <= word[15:0];
      offset <= word[47:16];
      k <= word[87:64];
      end_shift <= word[92:88];
      count_zero <= word[63:48] == 16'd0;
      if (word[63:60] != 4'd0 || word[59:48] == 12'd0) begin
        last_index <= 12'd4095;
      end else begin
        last_index <= word[59:48] - 12'd1;
      end
    end
  end

  assign aspect_index = aspect[15:6];

  // scale the unresolved aspect bits to 2^-24 rad
  always_ff @(posedge clk) begin
    delta_high <= {19'd0, aspect[5:3]} * DELTA_STEP;
    delta_low <= {19'd0, aspect[2:0]} * DELTA_STEP;
    delta <= 17'(({delta_high, 3'b000} + {3'b000, delta_low}) >> 8);
  end

  // time the slice_ready sample
  // The slices may hold slice_ready high for up to six cycles after an end
  // token, so a sample counts only from the eighth edge after the token has
  // left the broadcast register.
  assign sample_allowed = (end_age >= 4'd7) & ~end_sent & ~end_in_flight & ~end_valid;

  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      end_age <= 4'd15;
      slices_ok <= 1'b0;
    end else begin
      if (end_sent) begin
        end_age <= 4'd1;
      end else if (end_age != 4'd15) begin
        end_age <= end_age + 4'd1;
      end
      slices_ok <= sample_allowed & (&slice_ready);
    end
  end

  // step through aspect, wait and read
  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      state <= IDLE;
      read_valid <= 1'b0;
      read_index <= 12'd0;
      end_valid <= 1'b0;
      aspect_valid <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      end_valid <= 1'b0;
      aspect_valid <= 1'b0;
      if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
      case (state)
        IDLE: begin
          if (take) begin
            state <= ASPECT;
          end
        end
        ASPECT: begin
          // The first read follows the aspect token by four edges, so the
          // refined cos and sin are in place for its rotation.
          if (load_idle) begin
            aspect_valid <= 1'b1;
            settle_count <= 2'd3;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (settle_count == 2'd0 && slices_ok) begin
            if (count_zero) begin
              end_valid <= 1'b1;
              state <= IDLE;
            end else begin
              read_valid <= 1'b1;
              read_index <= 12'd0;
              state <= READ;
            end
          end
        end
        READ: begin
          if (read_index == last_index) begin
            read_valid <= 1'b0;
            end_valid <= 1'b1;
            state <= IDLE;
          end else begin
            read_index <= read_index + 12'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // track readiness after a core reset
  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      set_received <= 1'b0;
      slices_seen <= 4'd0;
      core_ready <= 1'b0;
      set_request <= 1'b1;
    end else begin
      set_received <= set_received | pulse_set_valid;
      slices_seen <= slices_seen | slice_ready;
      core_ready <= set_received & (&slices_seen);
      set_request <= ~(set_received | pulse_set_valid);
    end
  end

endmodule
