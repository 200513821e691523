// Receiver lock filter
module pcp_lock_filter (
  input  logic clk,
  input  logic rst_n,
  input  logic rx_lock,
  input  logic force_lost,
  output logic lock_ok
);

  logic       lock_sync;
  logic [2:0] samples;

  // Synchronize the lock
  pcp_sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_lock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_lock),
    .q     (lock_sync)
  );

  // Keep the last three samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= 3'b000;
    end else if (force_lost) begin
      samples <= 3'b000;
    end else begin
      samples <= {samples[1:0], lock_sync};
    end
  end

  // Change state only on three equal samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_ok <= 1'b0;
    end else if (force_lost) begin
      lock_ok <= 1'b0;
    end else if (samples == 3'b111) begin
      lock_ok <= 1'b1;
    end else if (samples == 3'b000) begin
      lock_ok <= 1'b0;
    end
  end

endmodule
