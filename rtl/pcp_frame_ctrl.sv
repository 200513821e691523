// Frame control and input FIFO reader
module pcp_frame_ctrl (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [11:0] cfg_width,
  input  logic [11:0] cfg_height,
  input  logic        rd_empty,
  input  logic [62:0] rd_data,
  input  logic        ovf_event,
  input  logic        rx_hold,
  input  logic        standby_active,
  input  logic [5:0]  free_count,
  input  logic        flush_busy,
  input  logic        demura_ready,
  input  logic        peak_busy,
  input  logic        pipe_empty,
  input  logic        host_busy,
  output logic        rd_en,
  output logic        s1_valid,
  output logic [29:0] s1_pix0,
  output logic [29:0] s1_pix1,
  output logic        s1_sof,
  output logic        s1_eol,
  output logic        s1_last,
  output logic [10:0] s1_x0,
  output logic [10:0] s1_y,
  output logic [8:0]  s1_zone,
  output logic        abandon,
  output logic        line_req,
  output logic [10:0] line_req_y,
  output logic        in_frame,
  output logic        ev_overflow,
  output logic        ev_geometry,
  output logic        ev_blanking
);

  localparam int H_GAP = 16;
  localparam int V_GAP = 64;
  localparam int OUTPUT_DEPTH = 32;
  localparam int PIPE_LATENCY = 13;

  // The credit is judged from free_count two cycles old (free_q, then credit_ok), and free_count
  // may show a write one cycle late, so a read holds its credit for 15 cycles, not 13.
  localparam int CREDIT_WINDOW = PIPE_LATENCY + 2;

  typedef enum logic [1:0] {
    DROP  = 2'd0,
    WAIT  = 2'd1,
    FRAME = 2'd2
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;

  logic       drain;
  logic       drain_next;
  logic       tail_check;
  logic       tail_check_next;
  logic [6:0] gap_left;
  logic       line0_requested;
  logic       line0_issued;
  logic       in_frame_next;

  logic [9:0]  pair_x;
  logic [10:0] line_y;
  logic [8:0]  zone_row;

  logic        width_ok;
  logic        height_ok;
  logic        geometry_ok;
  logic [9:0]  last_pair;
  logic [10:0] last_line;

  logic [5:0]                 free_q;
  logic                       credit_ok;
  logic [CREDIT_WINDOW-1:0]   read_history;
  logic [3:0]                 in_flight;
  logic [3:0]                 in_flight_kept;

  logic hold;
  logic overflow;
  logic head_valid;
  logic head_sof;
  logic head_eol;
  logic head_blank;
  logic x_last;
  logic y_last;
  logic sof_error;
  logic eol_error;
  logic gap_done;
  logic start_ok;
  logic can_read;
  logic read_pair;
  logic quit_frame;
  logic raise_geometry;
  logic raise_blanking;
  logic frame_done;
  logic request_line0;

  // Decode the head entry
  assign head_valid = !rd_empty;
  assign head_blank = rd_data[62];
  assign head_eol = rd_data[61];
  assign head_sof = rd_data[60];

  // Qualify the frame conditions
  assign hold = rx_hold | standby_active;
  assign overflow = ovf_event & !hold;
  assign x_last = pair_x == last_pair;
  assign y_last = line_y == last_line;
  assign sof_error = head_sof == in_frame;
  assign eol_error = head_eol != x_last;
  assign gap_done = gap_left == 7'd0;
  assign start_ok = gap_done & pipe_empty & !peak_busy & !flush_busy & line0_requested & demura_ready & head_valid;
  assign can_read = credit_ok & demura_ready & gap_done;
  assign frame_done = read_pair & head_eol & y_last;
  assign request_line0 = (state != FRAME) & !line0_requested & !line_req & pipe_empty & !peak_busy & !host_busy;

  // Step the frame state
  always_comb begin
    state_next = state;
    drain_next = drain;
    tail_check_next = tail_check;
    in_frame_next = in_frame;
    rd_en = 1'b0;
    read_pair = 1'b0;
    quit_frame = 1'b0;
    raise_geometry = 1'b0;
    raise_blanking = 1'b0;

    unique case (state)
      DROP: begin
        if (hold) begin
          drain_next = 1'b0;
          tail_check_next = 1'b0;
        end else if (overflow) begin
          drain_next = 1'b1;
          tail_check_next = 1'b0;
        end else if (drain) begin
          rd_en = head_valid;
          drain_next = head_valid;
        end else if (head_valid) begin
          if (!head_sof) begin
            rd_en = 1'b1;
            raise_geometry = tail_check;
            tail_check_next = 1'b0;
          end else if (head_blank) begin
            rd_en = 1'b1;
            raise_blanking = 1'b1;
            tail_check_next = 1'b0;
          end else begin
            state_next = WAIT;
            tail_check_next = 1'b0;
          end
        end
      end

      WAIT: begin
        if (hold) begin
          state_next = DROP;
        end else if (overflow) begin
          state_next = DROP;
          drain_next = 1'b1;
        end else if (start_ok) begin
          state_next = FRAME;
        end
      end

      FRAME: begin
        if (hold) begin
          quit_frame = 1'b1;
        end else if (overflow) begin
          quit_frame = 1'b1;
          drain_next = 1'b1;
        end else if (!geometry_ok) begin
          quit_frame = 1'b1;
          raise_geometry = 1'b1;
          rd_en = head_valid & !(head_sof & in_frame);
        end else if (head_valid) begin
          if (sof_error) begin
            quit_frame = 1'b1;
            raise_geometry = 1'b1;
            rd_en = !head_sof;
          end else if (head_blank) begin
            quit_frame = 1'b1;
            raise_blanking = 1'b1;
            rd_en = 1'b1;
          end else if (eol_error) begin
            quit_frame = 1'b1;
            raise_geometry = 1'b1;
            rd_en = 1'b1;
          end else if (can_read) begin
            rd_en = 1'b1;
            read_pair = 1'b1;
            in_frame_next = 1'b1;
          end
        end
      end

      default: begin
        state_next = DROP;
      end
    endcase

    // Leave the frame
    if (quit_frame | frame_done) begin
      state_next = DROP;
      in_frame_next = 1'b0;
    end
    if (frame_done) begin
      tail_check_next = 1'b1;
    end
  end

  // Register the frame state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= DROP;
      drain <= 1'b0;
      tail_check <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      state <= state_next;
      drain <= drain_next;
      tail_check <= tail_check_next;
      in_frame <= in_frame_next;
    end
  end

  // Count the line and frame gaps
  // The gaps count from the last pair read. An abandoned frame, a hold or a reset starts no gap, so
  // that a frame which follows them is not kept waiting while the input FIFO fills.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gap_left <= 7'd0;
    end else if (frame_done) begin
      gap_left <= 7'(V_GAP);
    end else if (read_pair & head_eol) begin
      gap_left <= 7'(H_GAP);
    end else if (!gap_done) begin
      gap_left <= gap_left - 7'd1;
    end
  end

  // Count pairs, lines and zone rows
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pair_x <= '0;
      line_y <= '0;
      zone_row <= '0;
    end else if (quit_frame | frame_done) begin
      pair_x <= '0;
      line_y <= '0;
      zone_row <= '0;
    end else if (read_pair & head_eol) begin
      pair_x <= '0;
      line_y <= line_y + 11'd1;
      if (line_y[5:0] == 6'd63) begin
        zone_row <= zone_row + 9'd30;
      end
    end else if (read_pair) begin
      pair_x <= pair_x + 10'd1;
    end
  end

  // Copy the programmed geometry
  assign width_ok = !cfg_width[0] && cfg_width != 12'd0 && cfg_width <= 12'd1920;
  assign height_ok = cfg_height != 12'd0 && cfg_height <= 12'd1080;

  // An odd, zero or oversized WIDTH or a zero or oversized HEIGHT clears geometry_ok, and every
  // frame is then abandoned as GEOMETRY before its first pair is read.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      geometry_ok <= 1'b0;
      last_pair <= '0;
      last_line <= '0;
    end else begin
      geometry_ok <= width_ok & height_ok;
      last_pair <= cfg_width[10:1] - 10'd1;
      last_line <= cfg_height[10:0] - 11'd1;
    end
  end

  // Count pairs that are certainly not yet written
  function automatic logic [5:0] count_reads(input logic [PIPE_LATENCY-2:0] reads);
    logic [5:0] total;
    total = '0;
    for (int i = 0; i < PIPE_LATENCY - 1; i++) begin
      total = total + 6'(reads[i]);
    end
    return total;
  endfunction

  // Track pairs holding an output credit
  assign in_flight_kept = in_flight - 4'(read_history[CREDIT_WINDOW-1]);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      free_q <= '0;
      read_history <= '0;
      in_flight <= '0;
      credit_ok <= 1'b0;
    end else begin
      // Check output FIFO headroom
      // Pairs read in the last 12 cycles are certainly not yet written, so they and the entries
      // that free_count reports as written but unread must fit in the output FIFO.
      assert (7'(OUTPUT_DEPTH) - 7'(free_count) + 7'(count_reads(read_history[PIPE_LATENCY-2:0])) <= 7'(OUTPUT_DEPTH));

      free_q <= free_count;
      read_history <= {read_history[CREDIT_WINDOW-2:0], read_pair};
      in_flight <= in_flight_kept + 4'(read_pair);
      if (read_pair) begin
        credit_ok <= free_q > 6'(in_flight_kept) + 6'd1;
      end else begin
        credit_ok <= free_q > 6'(in_flight_kept);
      end
    end
  end

  // Request the demura lines
  // Line 0 is fetched ahead of the frame, as soon as the pipeline has drained, so that the frame
  // can start as its first pair arrives. A host access to the memories between frames cancels the
  // fetch and it is made again once the access has completed, so that host writes made in the
  // vertical blanking reach the whole frame. Line 0 counts as requested only after its own pulse
  // has been sampled, because demura_ready still shows the previous request in the cycle of the
  // pulse, and a line request left over from an abandoned frame does not count.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_req <= 1'b0;
      line0_issued <= 1'b0;
      line0_requested <= 1'b0;
    end else begin
      line_req <= request_line0 | (read_pair & head_eol & !y_last);
      line0_issued <= request_line0;
      if (state == FRAME || host_busy) begin
        line0_requested <= 1'b0;
      end else if (line0_issued) begin
        line0_requested <= 1'b1;
      end
    end
  end

  assign line_req_y = line_y;

  // Register the first stage
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= read_pair;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_pix0 <= rd_data[29:0];
    s1_pix1 <= rd_data[59:30];
    s1_sof <= head_sof;
    s1_eol <= head_eol;
    s1_last <= head_eol & y_last;
    s1_x0 <= {pair_x, 1'b0};
    s1_y <= line_y;
    s1_zone <= zone_row + 9'(pair_x[9:5]);
  end

  // Register the events
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      abandon <= 1'b0;
      ev_overflow <= 1'b0;
      ev_geometry <= 1'b0;
      ev_blanking <= 1'b0;
    end else begin
      abandon <= quit_frame;
      ev_overflow <= overflow;
      ev_geometry <= raise_geometry;
      ev_blanking <= raise_blanking;
    end
  end

endmodule
