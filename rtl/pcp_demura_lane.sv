// Demura lane of one colour
module pcp_demura_lane (
  input  logic               clk,
  input  logic               column_load,
  input  logic               segment_load,
  input  logic [13:0]        gain_column,
  input  logic signed [13:0] offset_column,
  input  logic signed [14:0] gain_step_in,
  input  logic signed [14:0] offset_step_in,
  input  logic [7:0]         zone_gain_in,
  input  logic               gain_valid,
  input  logic               gain_start,
  input  logic               zone_valid,
  input  logic               zone_start,
  input  logic               offset_valid,
  input  logic               offset_start,
  output logic [13:0]        gain_right,
  output logic signed [13:0] offset_right,
  output logic [11:0]        gain0,
  output logic [11:0]        gain1,
  output logic signed [12:0] offset0,
  output logic signed [12:0] offset1
);

  logic [13:0]        next_gain_left;
  logic signed [14:0] next_gain_step;
  logic [7:0]         next_zone_gain;
  logic signed [13:0] next_offset_left;
  logic signed [14:0] next_offset_step;

  logic signed [14:0] gain_step;
  logic [7:0]         zone_gain;
  logic [19:0]        gain_acc;
  logic [19:0]        gain_increment;
  logic [19:0]        gain_pixel1;
  logic [11:0]        gain_coarse0;
  logic [11:0]        gain_coarse1;
  logic [19:0]        gain_product0;
  logic [19:0]        gain_product1;

  logic signed [14:0] offset_step;
  logic signed [19:0] offset_acc;
  logic signed [19:0] offset_increment;
  logic signed [19:0] offset_pixel1;

  // Hold the right column of the armed segment
  always_ff @(posedge clk) begin
    if (column_load || segment_load) begin
      gain_right <= gain_column;
      offset_right <= offset_column;
    end
  end

  // Arm the next segment
  always_ff @(posedge clk) begin
    if (segment_load) begin
      next_gain_left <= gain_right;
      next_gain_step <= gain_step_in;
      next_zone_gain <= zone_gain_in;
      next_offset_left <= offset_right;
      next_offset_step <= offset_step_in;
    end
  end

  // Accumulate gain of pixel 0
  assign gain_increment = {{4{gain_step[14]}}, gain_step, 1'b0};

  always_ff @(posedge clk) begin
    if (gain_valid && gain_start) begin
      gain_acc <= {next_gain_left, 6'd0};
      gain_step <= next_gain_step;
    end else if (gain_valid) begin
      gain_acc <= gain_acc + gain_increment;
    end
  end

  // Step to pixel 1
  assign gain_pixel1 = gain_acc + 20'(gain_step);

  always_ff @(posedge clk) begin
    gain_coarse0 <= 12'(gain_acc >> 8);
    gain_coarse1 <= 12'(gain_pixel1 >> 8);
  end

  // Apply zone gain
  // The zone gain is loaded one stage after the gain accumulator, in step with the coarse gains.
  always_ff @(posedge clk) begin
    if (zone_valid && zone_start) begin
      zone_gain <= next_zone_gain;
    end
  end

  assign gain_product0 = gain_coarse0 * zone_gain;
  assign gain_product1 = gain_coarse1 * zone_gain;

  always_ff @(posedge clk) begin
    gain0 <= 12'(gain_product0 >> 8);
    gain1 <= 12'(gain_product1 >> 8);
  end

  // Accumulate offset of pixel 0
  assign offset_increment = {{4{offset_step[14]}}, offset_step, 1'b0};

  always_ff @(posedge clk) begin
    if (offset_valid && offset_start) begin
      offset_acc <= {next_offset_left, 6'd0};
      offset_step <= next_offset_step;
    end else if (offset_valid) begin
      offset_acc <= offset_acc + offset_increment;
    end
  end

  // Step to pixel 1 and drop the fraction
  assign offset_pixel1 = offset_acc + 20'(offset_step);

  always_ff @(posedge clk) begin
    offset0 <= 13'(offset_acc >>> 8);
    offset1 <= 13'(offset_pixel1 >>> 8);
  end

endmodule
