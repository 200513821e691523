// AXI4-Lite configuration slave
module pcp_axi_slave #(
  parameter int SEGMENTS = 8
) (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  // AXI4-Lite
  // Address bits 1:0 are ignored, byte lanes follow WSTRB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,

  // Standby
  input  logic        cfg_hold,

  // Configuration
  output logic [11:0] cfg_width,
  output logic [11:0] cfg_height,
  output logic [7:0]  white_gain,
  output logic [7:0]  chroma_gain,
  output logic        peak_en,
  output logic [1:0]  peak_shift,
  output logic [31:0] peak_budget,

  // Status
  input  logic        lock_ok,
  input  logic        stby_ack,
  input  logic        window_open,
  input  logic        in_frame,
  input  logic        rx_hold,
  input  logic [8:0]  peak_gain,
  input  logic [31:0] perf_pairs,
  input  logic [31:0] perf_busy,
  output logic        perf_clear,

  // Curve tables
  output logic        tbl_we,
  output logic [2:0]  tbl_curve,
  output logic [4:0]  tbl_knot,
  output logic        tbl_word,
  output logic [31:0] tbl_wdata,
  output logic [3:0]  tbl_wstrb,
  input  logic [31:0] degamma_tbl_rdata,
  input  logic [31:0] regamma_tbl_rdata,

  // Host bridge
  output logic        host_req_toggle,
  output logic        host_req_write,
  output logic [3:0]  host_req_bank,
  output logic [8:0]  host_req_addr,
  output logic [31:0] host_req_wdata,
  output logic [3:0]  host_req_wstrb,
  input  logic        host_ack_toggle,
  input  logic        host_ack_err,
  input  logic [31:0] host_ack_rdata,
  input  logic [5:0]  event_toggle
);

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    EXECUTE,
    BRIDGE,
    RESPOND
  } state_t;

  // Register word indices
  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CTRL        = 4'd1;
  localparam logic [3:0] REG_GEOMETRY    = 4'd2;
  localparam logic [3:0] REG_WHITE       = 4'd3;
  localparam logic [3:0] REG_PEAK_BUDGET = 4'd4;
  localparam logic [3:0] REG_PEAK_GAIN   = 4'd5;
  localparam logic [3:0] REG_STATUS      = 4'd6;
  localparam logic [3:0] REG_IRQ_STATUS  = 4'd7;
  localparam logic [3:0] REG_IRQ_ENABLE  = 4'd8;
  localparam logic [3:0] REG_FRAME_COUNT = 4'd9;
  localparam logic [3:0] REG_DROP_COUNT  = 4'd10;
  localparam logic [3:0] REG_PERF_PAIRS  = 4'd11;
  localparam logic [3:0] REG_PERF_BUSY   = 4'd12;

  localparam logic [31:0] ID_VALUE = 32'h5043_0100 + 32'(SEGMENTS);
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  state_t      state;
  state_t      state_next;
  logic        write_ready;
  logic        read_ready;
  logic        write_accept;
  logic        read_accept;
  logic        accept;
  logic        response_load;
  logic        response_error;
  logic [31:0] response_data;

  logic        op_write;
  logic [15:2] op_address;
  logic [31:0] op_wdata;
  logic [3:0]  op_wstrb;
  logic [3:0]  register_index;
  logic        register_hit;
  logic        curve_hit;
  logic        sram_hit;
  logic        register_write;
  logic [31:0] register_rdata;

  logic [4:0]  irq_status;
  logic [4:0]  irq_status_next;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_enable_next;
  logic [4:0]  irq_clear;
  logic [31:0] frame_count;
  logic [31:0] drop_count;
  logic [5:0]  event_seen;
  logic [5:0]  event_pulse;

  // Drive the AXI outputs from their flops
  assign cfg_awready = write_ready;
  assign cfg_wready = write_ready;
  assign cfg_arready = read_ready;

  // Decode the captured address
  assign register_index = op_address[5:2];
  assign register_hit = (op_address[15:6] == 10'd0) && (register_index <= REG_PERF_BUSY);
  assign curve_hit = (op_address[15:12] == 4'd1) && (op_address[11:8] < 4'd7) && ({1'b0, op_address[7:3]} < 6'(SEGMENTS));
  assign sram_hit = (op_address[15:14] == 2'b01) || (op_address[15:11] == 5'b10000);

  // Forward the captured operation to tables and bridge
  assign tbl_curve = op_address[10:8];
  assign tbl_knot = op_address[7:3];
  assign tbl_word = op_address[2];
  assign tbl_wdata = op_wdata;
  assign tbl_wstrb = op_wstrb;
  assign host_req_write = op_write;
  assign host_req_bank = {op_address[15], op_address[13:11]};
  assign host_req_addr = op_address[10:2];
  assign host_req_wdata = op_wdata;
  assign host_req_wstrb = op_wstrb;

  // Detect handshakes
  assign write_accept = write_ready && cfg_awvalid && cfg_wvalid;
  assign read_accept = read_ready && cfg_arvalid;
  assign accept = write_accept || read_accept;

  // Sequence one transaction at a time
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (!cfg_hold && ((cfg_awvalid && cfg_wvalid) || cfg_arvalid)) begin
          state_next = ACCEPT;
        end
      end
      ACCEPT: begin
        if (!accept) begin
          state_next = IDLE;
        end else if (sram_hit) begin
          state_next = BRIDGE;
        end else begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        state_next = RESPOND;
      end
      BRIDGE: begin
        if (host_ack_toggle == host_req_toggle) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if ((cfg_bvalid && cfg_bready) || (cfg_rvalid && cfg_rready)) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Raise the readies one cycle after the valids
  // cfg_hold comes from a clk_core flop. clk_cfg is clk_core divided by two and in phase, so it is
  // used here directly as a single-cycle path.
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      op_write <= 1'b0;
    end else begin
      state <= state_next;
      write_ready <= (state == IDLE) && !cfg_hold && cfg_awvalid && cfg_wvalid;
      read_ready <= (state == IDLE) && !cfg_hold && !(cfg_awvalid && cfg_wvalid) && cfg_arvalid;
      if (state == IDLE) begin
        op_write <= cfg_awvalid && cfg_wvalid;
      end
    end
  end

  // Capture the payload when the readies rise
  // AXI keeps the payload stable from VALID to the handshake, so it is taken one cycle early and the
  // acceptance cycle decodes from flops.
  always_ff @(posedge clk_cfg) begin
    if (state == IDLE) begin
      if (cfg_awvalid && cfg_wvalid) begin
        op_address <= cfg_awaddr[15:2];
        op_wdata <= cfg_wdata;
        op_wstrb <= cfg_wstrb;
      end else if (cfg_arvalid) begin
        op_address <= cfg_araddr[15:2];
      end
    end
  end

  // Start table writes and bridge requests at acceptance
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      tbl_we <= 1'b0;
      host_req_toggle <= 1'b0;
    end else begin
      tbl_we <= write_accept && curve_hit;
      if (accept && sram_hit) begin
        host_req_toggle <= !host_req_toggle;
      end
    end
  end

  // Select the response
  // A failed bridge access returns zero data, like every SLVERR read.
  assign response_load = (state == EXECUTE) || ((state == BRIDGE) && (host_ack_toggle == host_req_toggle));
  always_comb begin
    if (state == BRIDGE) begin
      response_error = host_ack_err;
      response_data = host_ack_err ? 32'd0 : host_ack_rdata;
    end else begin
      response_error = !(register_hit || curve_hit);
      response_data = register_rdata | ({32{curve_hit}} & (degamma_tbl_rdata | regamma_tbl_rdata));
    end
  end

  // Hold each response until its handshake
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_bvalid <= 1'b0;
      cfg_bresp <= RESP_OKAY;
      cfg_rvalid <= 1'b0;
      cfg_rresp <= RESP_OKAY;
      cfg_rdata <= 32'd0;
    end else if (response_load) begin
      if (op_write) begin
        cfg_bvalid <= 1'b1;
        cfg_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
      end else begin
        cfg_rvalid <= 1'b1;
        cfg_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
        cfg_rdata <= response_data;
      end
    end else begin
      if (cfg_bready) begin
        cfg_bvalid <= 1'b0;
      end
      if (cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end
    end
  end

  // Read registers
  always_comb begin
    register_rdata = 32'd0;
    if (register_hit) begin
      case (register_index)
        REG_ID:          register_rdata = ID_VALUE;
        REG_CTRL:        register_rdata = {26'd0, peak_shift, 3'd0, peak_en};
        REG_GEOMETRY:    register_rdata = {4'd0, cfg_height, 4'd0, cfg_width};
        REG_WHITE:       register_rdata = {16'd0, chroma_gain, white_gain};
        REG_PEAK_BUDGET: register_rdata = peak_budget;
        REG_PEAK_GAIN:   register_rdata = {23'd0, peak_gain};
        REG_STATUS:      register_rdata = {27'd0, rx_hold, in_frame, window_open, stby_ack, lock_ok};
        REG_IRQ_STATUS:  register_rdata = {27'd0, irq_status};
        REG_IRQ_ENABLE:  register_rdata = {27'd0, irq_enable};
        REG_FRAME_COUNT: register_rdata = frame_count;
        REG_DROP_COUNT:  register_rdata = drop_count;
        REG_PERF_PAIRS:  register_rdata = perf_pairs;
        REG_PERF_BUSY:   register_rdata = perf_busy;
        default:         register_rdata = 32'd0;
      endcase
    end
  end

  // Write configuration registers by byte lane
  assign register_write = (state == EXECUTE) && op_write && register_hit;
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      peak_en <= 1'b0;
      peak_shift <= 2'd0;
      cfg_width <= 12'd1920;
      cfg_height <= 12'd1080;
      white_gain <= 8'hFF;
      chroma_gain <= 8'hFF;
      peak_budget <= 32'hFFFF_FFFF;
    end else if (register_write) begin
      case (register_index)
        REG_CTRL: begin
          if (op_wstrb[0]) begin
            peak_en <= op_wdata[0];
            peak_shift <= op_wdata[5:4];
          end
        end
        REG_GEOMETRY: begin
          if (op_wstrb[0]) begin
            cfg_width[7:0] <= op_wdata[7:0];
          end
          if (op_wstrb[1]) begin
            cfg_width[11:8] <= op_wdata[11:8];
          end
          if (op_wstrb[2]) begin
            cfg_height[7:0] <= op_wdata[23:16];
          end
          if (op_wstrb[3]) begin
            cfg_height[11:8] <= op_wdata[27:24];
          end
        end
        REG_WHITE: begin
          if (op_wstrb[0]) begin
            white_gain <= op_wdata[7:0];
          end
          if (op_wstrb[1]) begin
            chroma_gain <= op_wdata[15:8];
          end
        end
        REG_PEAK_BUDGET: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (op_wstrb[lane]) begin
              peak_budget[8 * lane +: 8] <= op_wdata[8 * lane +: 8];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Clear the throughput counters on any write to PERF_PAIRS
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      perf_clear <= 1'b0;
    end else begin
      perf_clear <= register_write && (register_index == REG_PERF_PAIRS);
    end
  end

  // Detect core events by toggle
  // The toggles come from clk_core flops and need no synchronizer because the clocks are in phase.
  assign event_pulse = event_toggle ^ event_seen;

  // Clear interrupt bits, letting a same-cycle event win
  assign irq_clear = (register_write && (register_index == REG_IRQ_STATUS)) ? (op_wdata[4:0] & {5{op_wstrb[0]}}) : 5'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | event_pulse[4:0];
  assign irq_enable_next = (register_write && (register_index == REG_IRQ_ENABLE) && op_wstrb[0]) ? op_wdata[4:0] : irq_enable;

  // Update interrupts and frame counters
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      event_seen <= 6'd0;
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
      cfg_irq <= 1'b0;
      frame_count <= 32'd0;
      drop_count <= 32'd0;
    end else begin
      event_seen <= event_toggle;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      cfg_irq <= |(irq_status_next & irq_enable_next);
      if (event_pulse[0]) begin
        frame_count <= frame_count + 32'd1;
      end
      if (event_pulse[5]) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

endmodule
