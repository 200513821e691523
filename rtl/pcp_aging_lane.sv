// Aging lane datapath

module pcp_aging_lane (
  input  logic        clk,
  input  logic [15:0] s9_value0,
  input  logic [15:0] s9_value1,
  input  logic        add_valid,
  input  logic [1:0]  add_distance,
  input  logic [31:0] mem_rdata,
  input  logic [31:0] host_wdata,
  output logic [31:0] read_data,
  output logic [31:0] write_sum
);

  logic [8:0]  pair_increment;
  logic [8:0]  issue_increment;
  logic [8:0]  access_increment;
  logic [8:0]  add_increment;
  logic [31:0] sum_delayed1;
  logic [31:0] sum_delayed2;
  logic [31:0] add_base;
  logic [32:0] add_total;
  logic [31:0] add_sum;

  // Form the pair increment
  assign pair_increment = 9'(({1'b0, s9_value0} + {1'b0, s9_value1}) >> 8);

  // Carry the increment to the adder
  always_ff @(posedge clk) begin
    issue_increment <= pair_increment;
    access_increment <= issue_increment;
    add_increment <= access_increment;
  end

  // Capture port 1 read data
  always_ff @(posedge clk) begin
    read_data <= mem_rdata;
  end

  // Select the newest sum of the zone
  always_comb begin
    case (add_distance)
      2'd1:    add_base = write_sum;
      2'd2:    add_base = sum_delayed1;
      2'd3:    add_base = sum_delayed2;
      default: add_base = read_data;
    endcase
  end

  // Add with saturation
  assign add_total = {1'b0, add_base} + {24'd0, add_increment};
  assign add_sum = add_total[32] ? 32'hFFFF_FFFF : add_total[31:0];

  // Register the sum for port 0 and keep two older sums
  // A host write shares the sum register, which is free while the lane is idle.
  always_ff @(posedge clk) begin
    write_sum <= add_valid ? add_sum : host_wdata;
    sum_delayed1 <= write_sum;
    sum_delayed2 <= sum_delayed1;
  end

endmodule
