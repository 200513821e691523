// Frame peak limiter
module pcp_peak_limiter (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        s9_valid,
  input  logic        s9_last,
  input  logic [63:0] s9_pix0,
  input  logic [63:0] s9_pix1,
  input  logic        abandon,
  input  logic        peak_en,
  input  logic [1:0]  peak_shift,
  input  logic [31:0] peak_budget,
  output logic [8:0]  peak_gain,
  output logic        busy,
  output logic        ev_frame_done
);

  localparam logic [8:0] UNITY = 9'd256;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    CHECK  = 2'd1,
    DIVIDE = 2'd2,
    UPDATE = 2'd3
  } peak_state_t;

  peak_state_t state;

  logic        sum_valid;
  logic        sum_last;
  logic [17:0] sum0;
  logic [17:0] sum1;

  logic        load_valid;
  logic        load_last;
  logic [10:0] pair_load;

  logic [31:0] frame_load;
  logic [32:0] load_total;

  logic [31:0] remainder;
  logic [32:0] remainder_shifted;
  logic [32:0] difference;
  logic [8:0]  target;
  logic [2:0]  step;

  logic signed [9:0] target_signed;
  logic signed [9:0] gain_signed;
  logic signed [9:0] gain_error;
  logic signed [9:0] gain_step;
  logic [8:0]        gain_next;

  // Sum each pixel
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= s9_valid & !abandon;
    end
  end

  always_ff @(posedge clk_core) begin
    sum_last <= s9_last;
    sum0 <= 18'(s9_pix0[63:48]) + 18'(s9_pix0[47:32]) + 18'(s9_pix0[31:16]) + 18'(s9_pix0[15:0]);
    sum1 <= 18'(s9_pix1[63:48]) + 18'(s9_pix1[47:32]) + 18'(s9_pix1[31:16]) + 18'(s9_pix1[15:0]);
  end

  // Form the pair load
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= sum_valid & !abandon;
    end
  end

  always_ff @(posedge clk_core) begin
    load_last <= sum_last;
    pair_load <= 11'((19'(sum0) + 19'(sum1)) >> 8);
  end

  // Accumulate the frame load
  // The load register also serves as the divisor, so it is cleared only when the gain update
  // finishes. An abandon during a division finds no partial load to clear and leaves it alone.
  assign load_total = 33'(frame_load) + 33'(pair_load);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_load <= '0;
    end else if (state == UPDATE || (state == CHECK && !peak_en)) begin
      frame_load <= '0;
    end else if (abandon && state == IDLE) begin
      frame_load <= '0;
    end else if (load_valid) begin
      frame_load <= load_total[32] ? '1 : load_total[31:0];
    end
  end

  // Divide the budget by the load
  // The remainder stays below the load, so bit 32 of the 33-bit difference is the borrow.
  assign remainder_shifted = {remainder, 1'b0};
  assign difference = remainder_shifted - {1'b0, frame_load};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      // Check that no frame is loaded while its gain is computed
      assert (state == IDLE || !load_valid);

      unique case (state)
        IDLE: begin
          if (load_valid && load_last && !abandon) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          step <= '0;
          if (!peak_en) begin
            state <= IDLE;
          end else if (frame_load <= peak_budget) begin
            state <= UPDATE;
          end else begin
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            state <= UPDATE;
          end
        end

        UPDATE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Shift in one quotient bit per cycle
  always_ff @(posedge clk_core) begin
    if (state == CHECK) begin
      remainder <= peak_budget;
      target <= (frame_load <= peak_budget) ? UNITY : 9'd0;
    end else if (state == DIVIDE) begin
      if (difference[32]) begin
        remainder <= remainder_shifted[31:0];
        target <= {target[7:0], 1'b0};
      end else begin
        remainder <= difference[31:0];
        target <= {target[7:0], 1'b1};
      end
    end
  end

  // Filter the peak gain
  assign target_signed = {1'b0, target};
  assign gain_signed = {1'b0, peak_gain};
  assign gain_error = target_signed - gain_signed;
  assign gain_step = gain_error >>> peak_shift;
  assign gain_next = 9'(gain_signed + gain_step);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      peak_gain <= UNITY;
    end else if (state == CHECK && !peak_en) begin
      peak_gain <= UNITY;
    end else if (state == UPDATE) begin
      peak_gain <= gain_next;
    end
  end

  // Report progress
  assign busy = sum_valid | load_valid | (state != IDLE);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ev_frame_done <= 1'b0;
    end else begin
      ev_frame_done <= s9_valid & s9_last & !abandon;
    end
  end

endmodule
