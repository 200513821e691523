// Demura and zone gain fetch
module pcp_demura_fetch (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        line_req,
  input  logic [10:0] line_req_y,
  input  logic [8:0]  peak_gain,
  input  logic        s1_valid,
  input  logic [10:0] s1_x0,
  input  logic [8:0]  s1_zone,
  input  logic        hb_valid,
  input  logic        hb_write,
  input  logic [3:0]  hb_bank,
  input  logic [8:0]  hb_addr,
  input  logic [31:0] hb_wdata,
  input  logic [3:0]  hb_wstrb,
  output logic        demura_ready,
  output logic [47:0] s7_gain0,
  output logic [47:0] s7_gain1,
  output logic [51:0] s7_offset0,
  output logic [51:0] s7_offset1,
  output logic        hb_done,
  output logic [31:0] hb_rdata
);

  localparam int BankAgingGain = 0;
  localparam int BankGainEven = 1;
  localparam int BankGainOdd = 2;
  localparam int BankOffsetEven = 3;
  localparam int BankOffsetOdd = 4;

  localparam logic [3:0] LastStep = 4'd12;

  logic [4:0]  request_grid_row;
  logic [4:0]  request_even_row;
  logic [3:0]  request_odd_row;
  logic [8:0]  request_even_base;
  logic [8:0]  request_odd_base;
  logic [8:0]  request_zone_base;

  logic [5:0]  fy;
  logic        row_odd;
  logic [8:0]  even_base;
  logic [8:0]  odd_base;
  logic [8:0]  zone_base;
  logic [8:0]  frame_peak_gain;

  logic        job_active;
  logic        line_job;
  logic [3:0]  step;
  logic        segment_start;
  logic        first_issue;
  logic        second_issue;
  logic [5:0]  second_column;
  logic [8:0]  second_even_address;
  logic [8:0]  second_odd_address;
  logic [8:0]  second_zone;
  logic        capture_first;
  logic        capture_second;

  logic        host_bank_hit;
  logic        host_pending;
  logic        host_write;
  logic [4:0]  host_bank;
  logic [8:0]  host_address;
  logic [31:0] host_wdata;
  logic [3:0]  host_wstrb;
  logic        host_wants_demura;
  logic        host_grant;
  logic        host_issue1;
  logic        host_issue2;
  logic        host_issue3;

  logic [4:0]  sram_enable;
  logic [4:0]  sram_write;
  logic [4:0]  sram_enable_next;
  logic [4:0]  sram_write_next;
  logic [8:0]  aging_address;
  logic [8:0]  even_address;
  logic [8:0]  odd_address;
  logic [31:0] sram_dout [5];
  logic [31:0] port1_unused [5];
  logic [31:0] host_read_data [5];

  logic [31:0] capture_gain_even;
  logic [31:0] capture_gain_odd;
  logic [31:0] capture_offset_even;
  logic [31:0] capture_offset_odd;
  logic [31:0] capture_aging_gain;

  logic [1:0]         select_colour;
  logic [7:0]         gain_even_byte;
  logic [7:0]         gain_odd_byte;
  logic [7:0]         offset_even_byte;
  logic [7:0]         offset_odd_byte;
  logic [7:0]         gain_upper;
  logic [7:0]         gain_lower;
  logic [7:0]         offset_upper;
  logic [7:0]         offset_lower;
  logic [7:0]         select_gain_upper;
  logic signed [8:0]  select_gain_delta;
  logic signed [7:0]  select_offset_upper;
  logic signed [8:0]  select_offset_delta;
  logic [7:0]         select_aging_gain;

  logic signed [13:0] gain_fy_product;
  logic signed [13:0] offset_fy_product;
  logic signed [13:0] gain_column_sum;
  logic signed [13:0] offset_column_sum;
  logic [15:0]        zone_gain_product;
  logic [13:0]        column_gain;
  logic signed [13:0] column_offset;
  logic [7:0]         column_zone_gain;

  logic [1:0]         write_colour;
  logic [13:0]        right_gain_next;
  logic signed [13:0] right_offset_next;
  logic               column_write;
  logic               segment_write;
  logic [13:0]        right_gain;
  logic signed [13:0] right_offset;
  logic signed [14:0] gain_step;
  logic signed [14:0] offset_step;

  logic [3:0]  tag_valid;
  logic [3:0]  tag_start;

  logic [13:0]        lane_gain_right [4];
  logic signed [13:0] lane_offset_right [4];
  logic [11:0]        lane_gain0 [4];
  logic [11:0]        lane_gain1 [4];
  logic [12:0]        lane_offset0 [4];
  logic [12:0]        lane_offset1 [4];

  // Derive row bases of a requested line
  assign request_grid_row = line_req_y[10:6];
  assign request_even_row = {1'b0, request_grid_row[4:1]} + {4'd0, request_grid_row[0]};
  assign request_odd_row = request_grid_row[4:1];
  assign request_even_base = {request_even_row[3:0], 5'd0} - {4'd0, request_even_row};
  assign request_odd_base = {request_odd_row, 5'd0} - {5'd0, request_odd_row};
  assign request_zone_base = {request_grid_row[3:0], 5'd0} - {3'd0, request_grid_row, 1'b0};

  // Latch line geometry
  always_ff @(posedge clk_core) begin
    if (line_req) begin
      fy <= line_req_y[5:0];
      row_odd <= line_req_y[6];
      even_base <= request_even_base;
      odd_base <= request_odd_base;
      zone_base <= request_zone_base;
    end
  end

  // Latch the frame peak gain at line 0
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_peak_gain <= 9'd256;
    end else if (line_req && line_req_y == 11'd0) begin
      frame_peak_gain <= peak_gain;
    end
  end

  // Start a job per line and per grid column
  // A pair at x0 mod 64 = 0 starts the fetch of column gx+2. The lanes load the armed segment three and
  // four cycles after that pair, and the job rewrites it only from the sixth cycle on.
  assign segment_start = s1_valid && s1_x0[5:0] == 6'd0 && !line_req;
  assign first_issue = line_req;
  assign second_issue = segment_start || (job_active && line_job && step == 4'd4 && !line_req);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      job_active <= 1'b0;
      line_job <= 1'b0;
      step <= 4'd0;
      demura_ready <= 1'b0;
    end else if (line_req) begin
      job_active <= 1'b1;
      line_job <= 1'b1;
      step <= 4'd1;
      demura_ready <= 1'b0;
    end else if (segment_start) begin
      job_active <= 1'b1;
      line_job <= 1'b0;
      step <= 4'd5;
    end else if (job_active) begin
      step <= step + 4'd1;
      if (step == LastStep) begin
        job_active <= 1'b0;
        demura_ready <= 1'b1;
      end
    end
  end

  // Address the second column of a job
  assign second_column = segment_start ? {1'b0, s1_x0[10:6]} + 6'd2 : 6'd1;
  assign second_even_address = even_base + {3'd0, second_column};
  assign second_odd_address = odd_base + {3'd0, second_column};
  assign second_zone = segment_start ? s1_zone + 9'd1 : zone_base;

  // Accept host requests for banks 4 to 8
  assign host_bank_hit = hb_bank >= 4'd4 && hb_bank <= 4'd8;

  always_ff @(posedge clk_core) begin
    if (hb_valid && host_bank_hit) begin
      host_write <= hb_write;
      host_address <= hb_addr;
      host_wdata <= hb_wdata;
      host_wstrb <= hb_wstrb;
      for (int bank = 0; bank < 5; bank++) begin
        host_bank[bank] <= hb_bank == 4'(bank + 4);
      end
    end
  end

  // Grant the host a cycle in which the pipeline leaves its bank alone
  assign host_wants_demura = |host_bank[BankOffsetOdd:BankGainEven];
  assign host_grant = host_pending
                   && !((first_issue || second_issue) && host_wants_demura)
                   && !(second_issue && host_bank[BankAgingGain]);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      host_pending <= 1'b0;
      host_issue1 <= 1'b0;
      host_issue2 <= 1'b0;
      host_issue3 <= 1'b0;
      hb_done <= 1'b0;
    end else begin
      host_pending <= (host_pending && !host_grant) || (hb_valid && host_bank_hit);
      host_issue1 <= host_grant;
      host_issue2 <= host_issue1;
      host_issue3 <= host_issue2;
      hb_done <= host_issue3;
    end
  end

  // Register SRAM port 0 controls
  always_comb begin
    for (int bank = 0; bank < 5; bank++) begin
      sram_enable_next[bank] = host_grant && host_bank[bank];
    end
    sram_enable_next[BankAgingGain] = sram_enable_next[BankAgingGain] || second_issue;
    for (int bank = BankGainEven; bank <= BankOffsetOdd; bank++) begin
      sram_enable_next[bank] = sram_enable_next[bank] || first_issue || second_issue;
    end
  end

  assign sram_write_next = {5{host_grant && host_write}} & host_bank;

  // The banks sample these at the rising edge of clk_core, so they clear at an edge and not at the
  // moment the reset asserts: an access that a reset interrupts is then either made whole or not made.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sram_enable <= 5'd0;
      sram_write <= 5'd0;
    end else begin
      sram_enable <= sram_enable_next;
      sram_write <= sram_write_next;
    end
  end

  // Check that the selects change only at a rising edge of clk_core
  // At each edge they must still hold what the previous edge clocked in; a select that the reset's
  // assertion cleared between edges breaks this.
  a_select_at_edge: assert property (@(posedge clk_core)
    {sram_enable, sram_write} == $past(rst_core_n ? {sram_enable_next, sram_write_next} : 10'd0));

  always_ff @(posedge clk_core) begin
    if (first_issue) begin
      even_address <= request_even_base;
      odd_address <= request_odd_base;
    end else if (second_issue) begin
      even_address <= second_even_address;
      odd_address <= second_odd_address;
    end else if (host_grant) begin
      even_address <= host_address;
      odd_address <= host_address;
    end
  end

  always_ff @(posedge clk_core) begin
    if (second_issue) begin
      aging_address <= second_zone;
    end else if (host_grant) begin
      aging_address <= host_address;
    end
  end

  // Instantiate the five banks
  pcp_sram_512x32 #(.PORT1(0)) u_aging_gain (
    .clk    (clk_core),
    .en0    (sram_enable[BankAgingGain]),
    .we0    (sram_write[BankAgingGain]),
    .wmask0 (host_wstrb),
    .addr0  (aging_address),
    .din0   (host_wdata),
    .dout0  (sram_dout[BankAgingGain]),
    .en1    (1'b0),
    .addr1  (9'd0),
    .dout1  (port1_unused[BankAgingGain])
  );

  pcp_sram_512x32 #(.PORT1(0)) u_demura_gain_even (
    .clk    (clk_core),
    .en0    (sram_enable[BankGainEven]),
    .we0    (sram_write[BankGainEven]),
    .wmask0 (host_wstrb),
    .addr0  (even_address),
    .din0   (host_wdata),
    .dout0  (sram_dout[BankGainEven]),
    .en1    (1'b0),
    .addr1  (9'd0),
    .dout1  (port1_unused[BankGainEven])
  );

  pcp_sram_512x32 #(.PORT1(0)) u_demura_gain_odd (
    .clk    (clk_core),
    .en0    (sram_enable[BankGainOdd]),
    .we0    (sram_write[BankGainOdd]),
    .wmask0 (host_wstrb),
    .addr0  (odd_address),
    .din0   (host_wdata),
    .dout0  (sram_dout[BankGainOdd]),
    .en1    (1'b0),
    .addr1  (9'd0),
    .dout1  (port1_unused[BankGainOdd])
  );

  pcp_sram_512x32 #(.PORT1(0)) u_demura_offset_even (
    .clk    (clk_core),
    .en0    (sram_enable[BankOffsetEven]),
    .we0    (sram_write[BankOffsetEven]),
    .wmask0 (host_wstrb),
    .addr0  (even_address),
    .din0   (host_wdata),
    .dout0  (sram_dout[BankOffsetEven]),
    .en1    (1'b0),
    .addr1  (9'd0),
    .dout1  (port1_unused[BankOffsetEven])
  );

  pcp_sram_512x32 #(.PORT1(0)) u_demura_offset_odd (
    .clk    (clk_core),
    .en0    (sram_enable[BankOffsetOdd]),
    .we0    (sram_write[BankOffsetOdd]),
    .wmask0 (host_wstrb),
    .addr0  (odd_address),
    .din0   (host_wdata),
    .dout0  (sram_dout[BankOffsetOdd]),
    .en1    (1'b0),
    .addr1  (9'd0),
    .dout1  (port1_unused[BankOffsetOdd])
  );

  // Capture each bank's read data beside the bank
  // The banks stand far apart, so the half cycle after the falling edge cannot also cross the die
  // through the bank select. The capture costs the host one cycle.
  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < 5; bank++) begin
      host_read_data[bank] <= sram_dout[bank];
    end
  end

  // Return host read data
  // Keep hb_rdata at zero outside the done cycle of a read, so that it can be merged with other
  // read data by an OR.
  always_ff @(posedge clk_core) begin
    hb_rdata <= 32'd0;
    if (host_issue3 && !host_write) begin
      for (int bank = 0; bank < 5; bank++) begin
        if (host_bank[bank]) begin
          hb_rdata <= host_read_data[bank];
        end
      end
    end
  end

  // Capture column words
  assign capture_first = job_active && line_job && step == 4'd2;
  assign capture_second = job_active && step == 4'd6;

  always_ff @(posedge clk_core) begin
    if (capture_first || capture_second) begin
      capture_gain_even <= sram_dout[BankGainEven];
      capture_gain_odd <= sram_dout[BankGainOdd];
      capture_offset_even <= sram_dout[BankOffsetEven];
      capture_offset_odd <= sram_dout[BankOffsetOdd];
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture_second) begin
      capture_aging_gain <= sram_dout[BankAgingGain];
    end
  end

  // Select one colour per cycle, rows gy and gy+1
  assign select_colour = step[1:0] + 2'd1;
  assign gain_even_byte = capture_gain_even[8 * select_colour +: 8];
  assign gain_odd_byte = capture_gain_odd[8 * select_colour +: 8];
  assign offset_even_byte = capture_offset_even[8 * select_colour +: 8];
  assign offset_odd_byte = capture_offset_odd[8 * select_colour +: 8];
  assign gain_upper = row_odd ? gain_odd_byte : gain_even_byte;
  assign gain_lower = row_odd ? gain_even_byte : gain_odd_byte;
  assign offset_upper = row_odd ? offset_odd_byte : offset_even_byte;
  assign offset_lower = row_odd ? offset_even_byte : offset_odd_byte;

  always_ff @(posedge clk_core) begin
    select_gain_upper <= gain_upper;
    select_gain_delta <= $signed({1'b0, gain_lower}) - $signed({1'b0, gain_upper});
    select_offset_upper <= offset_upper;
    select_offset_delta <= $signed({offset_lower[7], offset_lower}) - $signed({offset_upper[7], offset_upper});
    select_aging_gain <= capture_aging_gain[8 * select_colour +: 8];
  end

  // Interpolate vertically and form the zone gain
  assign gain_fy_product = select_gain_delta * $signed({1'b0, fy});
  assign offset_fy_product = select_offset_delta * $signed({1'b0, fy});
  assign gain_column_sum = $signed({select_gain_upper, 6'd0}) + gain_fy_product;
  assign offset_column_sum = $signed({select_offset_upper, 6'd0}) + offset_fy_product;
  assign zone_gain_product = select_aging_gain * frame_peak_gain;

  always_ff @(posedge clk_core) begin
    column_gain <= gain_column_sum;
    column_offset <= offset_column_sum;
    column_zone_gain <= 8'(zone_gain_product >> 8);
  end

  // Fetch the right column of the colour that is written next
  assign right_gain_next = lane_gain_right[step[1:0]];
  assign right_offset_next = lane_offset_right[step[1:0]];

  always_ff @(posedge clk_core) begin
    right_gain <= right_gain_next;
    right_offset <= right_offset_next;
  end

  // Form the segment steps
  assign write_colour = step[1:0] + 2'd3;
  assign column_write = job_active && line_job && step >= 4'd5 && step <= 4'd8;
  assign segment_write = job_active && step >= 4'd9 && step <= 4'd12;
  assign gain_step = $signed({1'b0, column_gain}) - $signed({1'b0, right_gain});
  assign offset_step = 15'(column_offset) - 15'(right_offset);

  // Delay pair tags to the lane stages
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], s1_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    tag_start <= {tag_start[2:0], s1_x0[5:0] == 6'd0};
  end

  // Accumulate per colour
  for (genvar colour = 0; colour < 4; colour++) begin : g_lane
    pcp_demura_lane u_lane (
      .clk              (clk_core),
      .column_load      (column_write && write_colour == 2'(colour)),
      .segment_load     (segment_write && write_colour == 2'(colour)),
      .gain_column      (column_gain),
      .offset_column    (column_offset),
      .gain_step_in     (gain_step),
      .offset_step_in   (offset_step),
      .zone_gain_in     (column_zone_gain),
      .gain_valid       (tag_valid[2]),
      .gain_start       (tag_start[2]),
      .zone_valid       (tag_valid[3]),
      .zone_start       (tag_start[3]),
      .offset_valid     (tag_valid[3]),
      .offset_start     (tag_start[3]),
      .gain_right       (lane_gain_right[colour]),
      .offset_right     (lane_offset_right[colour]),
      .gain0            (lane_gain0[colour]),
      .gain1            (lane_gain1[colour]),
      .offset0          (lane_offset0[colour]),
      .offset1          (lane_offset1[colour])
    );

    assign s7_gain0[47 - 12 * colour -: 12] = lane_gain0[colour];
    assign s7_gain1[47 - 12 * colour -: 12] = lane_gain1[colour];
    assign s7_offset0[51 - 13 * colour -: 13] = lane_offset0[colour];
    assign s7_offset1[51 - 13 * colour -: 13] = lane_offset1[colour];
  end

  // Check that pairs wait for the line prefetch
  a_no_pair_in_line_job: assert property (@(posedge clk_core) !(s1_valid && job_active && line_job));

endmodule
