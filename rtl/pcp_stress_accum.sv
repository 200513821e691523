// Stress accumulation

module pcp_stress_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s9_valid,
  input  logic [8:0]  s9_zone,
  input  logic [63:0] s9_pix0,
  input  logic [63:0] s9_pix1,
  input  logic        window_open,
  input  logic        hb_valid,
  input  logic        hb_write,
  input  logic [3:0]  hb_bank,
  input  logic [8:0]  hb_addr,
  input  logic [31:0] hb_wdata,
  input  logic [3:0]  hb_wstrb,
  output logic        busy,
  output logic        hb_done,
  output logic        hb_err,
  output logic [31:0] hb_rdata
);

  logic            hit1;
  logic            hit2;
  logic            hit3;
  logic [1:0]      s9_distance;
  logic            s9_read;
  logic            host_aging;
  logic            host_accept;
  logic [3:0]      host_lane;
  logic [3:0]      host_read_lanes;
  logic [3:0]      host_write_lanes;
  logic            issue_valid;
  logic [8:0]      issue_addr;
  logic [1:0]      issue_distance;
  logic [3:0]      issue_read;
  logic [3:0]      issue_read_next;
  logic            access_valid;
  logic [8:0]      access_zone;
  logic [1:0]      access_distance;
  logic            add_valid;
  logic [8:0]      add_zone;
  logic [1:0]      add_distance;
  logic            write_valid;
  logic [8:0]      write_addr;
  logic [3:0]      write_mask;
  logic [3:0]      write_enable;
  logic [3:0]      write_enable_next;
  logic            host1_valid;
  logic            host1_error;
  logic [3:0]      host1_read;
  logic            host2_valid;
  logic            host2_error;
  logic [3:0]      host2_read;
  logic            host3_valid;
  logic            host3_error;
  logic [3:0]      host3_read;
  logic [3:0][31:0] lane_mem_rdata;
  logic [3:0][31:0] lane_read_data;
  logic [3:0][31:0] lane_write_sum;
  logic [3:0][31:0] unused_port0_data;

  // Find the newest pair of the same zone within three cycles
  // Sums of these pairs are not yet written when this pair's read is captured, or are written at that
  // same edge, so the read is dropped and the sum is taken from the lane.
  assign hit1 = issue_valid & (issue_addr == s9_zone);
  assign hit2 = access_valid & (access_zone == s9_zone);
  assign hit3 = add_valid & (add_zone == s9_zone);

  always_comb begin
    if (hit1) begin
      s9_distance = 2'd1;
    end else if (hit2) begin
      s9_distance = 2'd2;
    end else if (hit3) begin
      s9_distance = 2'd3;
    end else begin
      s9_distance = 2'd0;
    end
  end

  assign s9_read = s9_valid & ~(hit1 | hit2 | hit3);

  // Decode host requests for banks 0 to 3
  assign host_aging = hb_valid & (hb_bank[3:2] == 2'b00);
  assign host_accept = host_aging & window_open;
  assign host_lane = 4'b0001 << hb_bank[1:0];
  assign host_read_lanes = {4{host_accept & ~hb_write}} & host_lane;
  assign host_write_lanes = {4{host_accept & hb_write}} & host_lane;

  // Advance the lane controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      access_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      issue_valid <= s9_valid;
      access_valid <= issue_valid;
      add_valid <= access_valid;
      write_valid <= add_valid;
    end
  end

  // Drive the macro selects
  // The banks sample their selects at the rising edge of clk, so these flops clear at an edge of
  // clk and not at the moment the reset asserts: an access that a reset interrupts is then either
  // made whole or not made.
  assign issue_read_next = {4{s9_read}} | host_read_lanes;
  assign write_enable_next = {4{add_valid}} | host_write_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_read <= '0;
      write_enable <= '0;
    end else begin
      issue_read <= issue_read_next;
      write_enable <= write_enable_next;
    end
  end

  // Check that the selects change only at a rising edge of clk
  // At each edge they must still hold what the previous edge clocked in; a select that the reset's
  // assertion cleared between edges breaks this.
  a_select_at_edge: assert property (@(posedge clk)
    {issue_read, write_enable} == $past(rst_n ? {issue_read_next, write_enable_next} : 8'd0));

  // Advance zones and forwarding distances
  // The host address and mask take the lane registers whenever no pair occupies them.
  always_ff @(posedge clk) begin
    issue_addr <= s9_valid ? s9_zone : hb_addr;
    issue_distance <= s9_distance;
    access_zone <= issue_addr;
    access_distance <= issue_distance;
    add_zone <= access_zone;
    add_distance <= access_distance;
    write_addr <= add_valid ? add_zone : hb_addr;
    write_mask <= add_valid ? 4'hF : hb_wstrb;
  end

  assign busy = issue_valid | access_valid | add_valid | write_valid;

  // Track host requests to the response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host1_valid <= 1'b0;
      host1_error <= 1'b0;
      host1_read <= '0;
      host2_valid <= 1'b0;
      host2_error <= 1'b0;
      host2_read <= '0;
      host3_valid <= 1'b0;
      host3_error <= 1'b0;
      host3_read <= '0;
      hb_done <= 1'b0;
      hb_err <= 1'b0;
    end else begin
      host1_valid <= host_aging;
      host1_error <= host_aging & ~window_open;
      host1_read <= host_read_lanes;
      host2_valid <= host1_valid;
      host2_error <= host1_error;
      host2_read <= host1_read;
      host3_valid <= host2_valid;
      host3_error <= host2_error;
      host3_read <= host2_read;
      hb_done <= host3_valid;
      hb_err <= host3_error;
    end
  end

  // Return host read data, zero on writes and errors
  always_ff @(posedge clk) begin
    hb_rdata <= ({32{host3_read[0]}} & lane_read_data[0])
              | ({32{host3_read[1]}} & lane_read_data[1])
              | ({32{host3_read[2]}} & lane_read_data[2])
              | ({32{host3_read[3]}} & lane_read_data[3]);
  end

  // Red lane
  pcp_aging_lane u_lane_r (
    .clk          (clk),
    .s9_value0    (s9_pix0[63:48]),
    .s9_value1    (s9_pix1[63:48]),
    .add_valid    (add_valid),
    .add_distance (add_distance),
    .mem_rdata    (lane_mem_rdata[0]),
    .host_wdata   (hb_wdata),
    .read_data    (lane_read_data[0]),
    .write_sum    (lane_write_sum[0])
  );

  pcp_sram_512x32 #(
    .PORT1 (1)
  ) u_aging_r (
    .clk    (clk),
    .en0    (write_enable[0]),
    .we0    (write_enable[0]),
    .wmask0 (write_mask),
    .addr0  (write_addr),
    .din0   (lane_write_sum[0]),
    .dout0  (unused_port0_data[0]),
    .en1    (issue_read[0]),
    .addr1  (issue_addr),
    .dout1  (lane_mem_rdata[0])
  );

  // Green lane
  pcp_aging_lane u_lane_g (
    .clk          (clk),
    .s9_value0    (s9_pix0[47:32]),
    .s9_value1    (s9_pix1[47:32]),
    .add_valid    (add_valid),
    .add_distance (add_distance),
    .mem_rdata    (lane_mem_rdata[1]),
    .host_wdata   (hb_wdata),
    .read_data    (lane_read_data[1]),
    .write_sum    (lane_write_sum[1])
  );

  pcp_sram_512x32 #(
    .PORT1 (1)
  ) u_aging_g (
    .clk    (clk),
    .en0    (write_enable[1]),
    .we0    (write_enable[1]),
    .wmask0 (write_mask),
    .addr0  (write_addr),
    .din0   (lane_write_sum[1]),
    .dout0  (unused_port0_data[1]),
    .en1    (issue_read[1]),
    .addr1  (issue_addr),
    .dout1  (lane_mem_rdata[1])
  );

  // Blue lane
  pcp_aging_lane u_lane_b (
    .clk          (clk),
    .s9_value0    (s9_pix0[31:16]),
    .s9_value1    (s9_pix1[31:16]),
    .add_valid    (add_valid),
    .add_distance (add_distance),
    .mem_rdata    (lane_mem_rdata[2]),
    .host_wdata   (hb_wdata),
    .read_data    (lane_read_data[2]),
    .write_sum    (lane_write_sum[2])
  );

  pcp_sram_512x32 #(
    .PORT1 (1)
  ) u_aging_b (
    .clk    (clk),
    .en0    (write_enable[2]),
    .we0    (write_enable[2]),
    .wmask0 (write_mask),
    .addr0  (write_addr),
    .din0   (lane_write_sum[2]),
    .dout0  (unused_port0_data[2]),
    .en1    (issue_read[2]),
    .addr1  (issue_addr),
    .dout1  (lane_mem_rdata[2])
  );

  // White lane
  pcp_aging_lane u_lane_w (
    .clk          (clk),
    .s9_value0    (s9_pix0[15:0]),
    .s9_value1    (s9_pix1[15:0]),
    .add_valid    (add_valid),
    .add_distance (add_distance),
    .mem_rdata    (lane_mem_rdata[3]),
    .host_wdata   (hb_wdata),
    .read_data    (lane_read_data[3]),
    .write_sum    (lane_write_sum[3])
  );

  pcp_sram_512x32 #(
    .PORT1 (1)
  ) u_aging_w (
    .clk    (clk),
    .en0    (write_enable[3]),
    .we0    (write_enable[3]),
    .wmask0 (write_mask),
    .addr0  (write_addr),
    .din0   (lane_write_sum[3]),
    .dout0  (unused_port0_data[3]),
    .en1    (issue_read[3]),
    .addr1  (issue_addr),
    .dout1  (lane_mem_rdata[3])
  );

  // Check that port 1 never reads the word port 0 writes at the same edge
  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    a_no_collision: assert property (@(posedge clk)
      !(issue_read[lane] && write_enable[lane] && (issue_addr == write_addr)));
  end

  // Check that the host uses the lanes only while no pair is in flight
  a_host_when_idle: assert property (@(posedge clk)
    !host_accept || (!busy && !s9_valid));

endmodule
