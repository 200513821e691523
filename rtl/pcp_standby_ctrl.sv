// Standby handshake and receive hold
module pcp_standby_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic stby_req,
  input  logic lock_ok,
  input  logic pipe_empty,
  input  logic lanes_busy,
  input  logic peak_busy,
  input  logic bridge_busy,
  output logic stby_ack,
  output logic standby_active,
  output logic cfg_hold,
  output logic force_lost,
  output logic rx_hold,
  output logic ev_lock_lost
);

  logic       request;
  logic [2:0] hold_age;
  logic       drained;
  logic       lock_last;

  // Synchronize the request
  pcp_sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stby_req),
    .q     (request)
  );

  // Check that every core unit is idle
  // The four-cycle wait lets an AXI transfer accepted just before cfg_hold reach the bridge.
  assign drained = hold_age[2] & pipe_empty & ~lanes_busy & ~peak_busy & ~bridge_busy;

  // Enter on the request, leave as soon as it falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      standby_active <= 1'b0;
      stby_ack <= 1'b0;
    end else if (!request) begin
      standby_active <= 1'b0;
      stby_ack <= 1'b0;
    end else begin
      standby_active <= 1'b1;
      stby_ack <= stby_ack | (standby_active & drained);
    end
  end

  // Count cycles since cfg_hold rose
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_age <= 3'd0;
    end else if (!standby_active) begin
      hold_age <= 3'd0;
    end else if (!hold_age[2]) begin
      hold_age <= hold_age + 3'd1;
    end
  end

  assign cfg_hold = standby_active;
  assign force_lost = standby_active;

  // Hold the receive side while unlocked or in standby
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_hold <= 1'b1;
    end else begin
      rx_hold <= standby_active | ~lock_ok;
    end
  end

  // Flag a lock loss outside standby
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_last <= 1'b0;
      ev_lock_lost <= 1'b0;
    end else begin
      lock_last <= lock_ok;
      ev_lock_lost <= lock_last & ~lock_ok & ~standby_active;
    end
  end

  // Acknowledge only a drained standby
  a_ack_in_standby: assert property (@(posedge clk)
    !stby_ack || (standby_active && rx_hold));

endmodule
