// Host bridge to the core
module pcp_host_bridge (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Request from the configuration slave
  input  logic        host_req_toggle,
  input  logic        host_req_write,
  input  logic [3:0]  host_req_bank,
  input  logic [8:0]  host_req_addr,
  input  logic [31:0] host_req_wdata,
  input  logic [3:0]  host_req_wstrb,
  output logic        host_ack_toggle,
  output logic        host_ack_err,
  output logic [31:0] host_ack_rdata,

  // Host bus to the memory units
  output logic        hb_valid,
  output logic        hb_write,
  output logic [3:0]  hb_bank,
  output logic [8:0]  hb_addr,
  output logic [31:0] hb_wdata,
  output logic [3:0]  hb_wstrb,
  input  logic        hb_done_stress,
  input  logic        hb_err_stress,
  input  logic [31:0] hb_rdata_stress,
  input  logic        hb_done_demura,
  input  logic [31:0] hb_rdata_demura,
  output logic        bridge_busy,

  // Core events
  input  logic        ev_frame_done,
  input  logic        ev_overflow,
  input  logic        ev_geometry,
  input  logic        ev_blanking,
  input  logic        ev_lock_lost,
  input  logic        ev_abandon,
  output logic [5:0]  event_toggle
);

  // The toggles and the fields held beside them cross between clk_cfg and clk_core without
  // synchronizers. clk_cfg is clk_core divided by two and in phase, so these are timed as ordinary
  // single-cycle paths.

  logic       request_seen;
  logic       new_request;
  logic       waiting;
  logic       target_done;
  logic [5:0] event_pulse;

  // Pass the held request fields
  assign hb_write = host_req_write;
  assign hb_bank = host_req_bank;
  assign hb_addr = host_req_addr;
  assign hb_wdata = host_req_wdata;
  assign hb_wstrb = host_req_wstrb;

  // Track the request and its acknowledge
  assign new_request = host_req_toggle ^ request_seen;
  assign waiting = request_seen ^ host_ack_toggle;
  assign target_done = waiting && (hb_done_stress || hb_done_demura);
  assign bridge_busy = host_req_toggle ^ host_ack_toggle;

  // Issue one host bus cycle per request
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen <= 1'b0;
      hb_valid <= 1'b0;
      host_ack_toggle <= 1'b0;
    end else begin
      hb_valid <= new_request;
      if (new_request) begin
        request_seen <= host_req_toggle;
      end
      if (target_done) begin
        host_ack_toggle <= !host_ack_toggle;
      end
    end
  end

  // Hold the response for the slave
  always_ff @(posedge clk_core) begin
    if (target_done) begin
      host_ack_err <= hb_done_stress && hb_err_stress;
      host_ack_rdata <= hb_done_stress ? hb_rdata_stress : hb_rdata_demura;
    end
  end

  // Turn event pulses into toggles
  assign event_pulse = {ev_abandon, ev_lock_lost, ev_blanking, ev_geometry, ev_overflow, ev_frame_done};
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_toggle <= 6'd0;
    end else begin
      event_toggle <= event_toggle ^ event_pulse;
    end
  end

endmodule
