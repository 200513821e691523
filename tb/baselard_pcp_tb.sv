// Baselard-PCP top-level testbench
`timescale 1ns/1ps
module baselard_pcp_tb;

  localparam int STANDBY_BOUND = 66;
  localparam int LATE_PAIR_LIMIT = 4;
  localparam int LOCK_FILTER_PAIRS = 6;
  localparam realtime RESET_LENGTH = 50.0;
  localparam realtime DRIVE_DELAY = 1.0;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
  typedef enum int {CURVES_GAMMA, CURVES_RANDOM, CURVES_LAST_KNOT, CURVES_LINEAR} curve_style_t;

  // Input frame as sent, with its expected output
  class frame_record;
    int id;
    bit [59:0] pairs[$];
    int line_pairs[$];
    int hblank[$];
    int vblank;
    int missing_hsync_line = -1;
    int vs_cycles = 4;
    int hs_cycles = 3;
    int valid_pairs = -1;
    bit truncated = 0;
    int must_complete = -1;
    bit completes_in_model = 1;
    bit [79:0] expected[$];
    longint unsigned load;
    realtime t_begin;
    realtime t_vs;
    realtime t_end;
    int matched = 0;
  endclass

  // Interval in which output may be lost
  typedef struct {
    realtime t_start;
    realtime t_end;
  } disruption_t;

  // Ports
  logic clk_rx = 0;
  logic [29:0] rx_pixel0 = 0;
  logic [29:0] rx_pixel1 = 0;
  logic rx_de = 0;
  logic rx_hs = 0;
  logic rx_vs = 0;
  logic rx_lock = 1;
  logic clk_core = 0;
  logic rst_n = 0;
  logic stby_req = 0;
  wire stby_ack;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  wire clk_cfg;
  logic [15:0] cfg_awaddr = 0;
  logic cfg_awvalid = 0;
  wire cfg_awready;
  logic [31:0] cfg_wdata = 0;
  logic [3:0] cfg_wstrb = 0;
  logic cfg_wvalid = 0;
  wire cfg_wready;
  wire [1:0] cfg_bresp;
  wire cfg_bvalid;
  logic cfg_bready = 1;
  logic [15:0] cfg_araddr = 0;
  logic cfg_arvalid = 0;
  wire cfg_arready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_rvalid;
  logic cfg_rready = 1;
  wire cfg_irq;
  logic clk_tx = 0;
  wire [39:0] tx_pixel0;
  wire [39:0] tx_pixel1;
  wire tx_valid;
  wire tx_sof;
  wire tx_eol;
  logic tx_ready = 1;

  baselard_pcp dut (.*);

  // Run settings
  string test_name = "workload";
  int seed = 1;
  realtime core_period = 12.121;
  realtime rx_period = 13.468;
  realtime tx_period = 12.5;
  realtime nominal_rx_period;
  bit core_run = 1;
  bit rx_run = 1;
  bit tx_run = 1;
  int errors = 0;
  longint core_cycles = 0;
  bit [63:0] random_state;
  pcp_model_pkg::pcp_model model;

  // Frame bookkeeping
  frame_record frames[$];
  frame_record send_queue[$];
  disruption_t disruptions[$];
  int next_frame_id = 0;
  int last_matched_id = -1;
  int complete_matches = 0;
  int incomplete_frames = 0;
  realtime last_reset_release = 0;
  realtime abandon_reference = 0;

  // Pixel driver state
  bit driver_hold = 0;
  bit driver_abort = 0;
  bit driver_busy = 0;
  bit auto_frames = 0;
  int auto_pairs = 63;
  int auto_lines = 4;
  int auto_hblank = 20;
  int auto_vblank = 72;
  int driver_line = 0;
  int driver_pair = 0;

  // Lock glitch in progress, not recorded as a loss
  bit lock_glitch_active = 0;

  // Output monitor state
  bit monitor_enable = 0;
  int monitor_pairs_per_line = 64;
  int monitor_lines = 6;
  bit output_open = 0;
  bit [79:0] output_pairs[$];
  realtime output_start = 0;
  int output_late_pairs = 0;
  bit held_valid = 0;
  bit [81:0] held_data = 0;
  ready_mode_t tx_ready_mode = READY_HIGH;

  // AXI master state
  int reset_generation = 0;
  bit hold_write_data = 0;
  ready_mode_t bready_mode = READY_HIGH;
  ready_mode_t rready_mode = READY_HIGH;
  int write_handshakes = 0;
  int data_handshakes = 0;
  int response_handshakes = 0;
  int read_handshakes = 0;
  int read_data_handshakes = 0;
  bit b_pending = 0;
  bit [1:0] b_pending_resp = 0;
  bit r_pending = 0;
  bit [33:0] r_pending_data = 0;
  event standby_exit;

  // One transaction of a back-to-back sequence
  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
  } host_op_t;

  // Knot write that opened the last reset
  bit [15:0] first_knot_address;
  bit [31:0] first_knot_data;
  bit [3:0] first_knot_strobe;

  // Report a failure
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic string pick(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Draw a number in 0..limit-1 from the bench's own generator
  function automatic int unsigned random(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return limit == 0 ? 0 : int'((random_state >> 11) % limit);
  endfunction

  function automatic bit [31:0] random_word();
    return {16'(random(65536)), 16'(random(65536))};
  endfunction

  function automatic realtime random_time(realtime limit);
    return limit * real'(random(1000000)) / 1000000.0;
  endfunction

  // Generate the clocks; a stop takes effect after a whole cycle
  initial forever begin
    if (!core_run)
      wait (core_run);
    clk_core = 1;
    #(core_period / 2);
    clk_core = 0;
    #(core_period / 2);
  end

  initial forever begin
    if (!rx_run)
      wait (rx_run);
    clk_rx = 1;
    #(rx_period / 2);
    clk_rx = 0;
    #(rx_period / 2);
  end

  initial forever begin
    if (!tx_run)
      wait (tx_run);
    clk_tx = 1;
    #(tx_period / 2);
    clk_tx = 0;
    #(tx_period / 2);
  end

  always @(posedge clk_core)
    core_cycles++;

  // Check that no interface transfers while the chip reset is asserted
  always @(posedge clk_core)
    if (monitor_enable && !rst_n && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
      fail("AXI handshake signal high while rst_n is asserted");

  always @(posedge clk_tx)
    if (monitor_enable && !rst_n && tx_valid)
      fail("tx_valid high while rst_n is asserted");

  // Drive tx_ready, bready and rready a little after the rising edge
  always @(posedge clk_tx) begin
    #(DRIVE_DELAY);
    case (tx_ready_mode)
      READY_HIGH: tx_ready = 1;
      READY_RANDOM: tx_ready = 1'(random(2));
      default: tx_ready = 0;
    endcase
  end

  always @(posedge clk_cfg) begin
    #(DRIVE_DELAY);
    case (bready_mode)
      READY_HIGH: cfg_bready = 1;
      READY_RANDOM: cfg_bready = 1'(random(2));
      default: cfg_bready = 0;
    endcase
    case (rready_mode)
      READY_HIGH: cfg_rready = 1;
      READY_RANDOM: cfg_rready = 1'(random(2));
      default: cfg_rready = 0;
    endcase
  end

  // Check the AXI handshakes: one beat per transfer, responses held until taken, readies low in standby.
  // Every interface is sampled at the falling edge, where it holds the values of the next rising edge.
  always @(negedge clk_cfg) begin
    if (monitor_enable && rst_n) begin
      if (stby_ack && (cfg_awready || cfg_wready || cfg_arready))
        fail("AXI ready high while stby_ack is high");
      if ((cfg_awvalid && cfg_awready) != (cfg_wvalid && cfg_wready))
        fail("AW and W not accepted together");
      if (b_pending && (!cfg_bvalid || cfg_bresp != b_pending_resp))
        fail("BVALID or BRESP changed before the response was taken");
      if (r_pending && (!cfg_rvalid || {cfg_rresp, cfg_rdata} != r_pending_data))
        fail("RVALID or read data changed before the response was taken");
      if (cfg_awvalid && cfg_awready)
        write_handshakes++;
      if (cfg_wvalid && cfg_wready)
        data_handshakes++;
      if (cfg_arvalid && cfg_arready)
        read_handshakes++;
      if (cfg_bvalid && cfg_bready) begin
        response_handshakes++;
        if (response_handshakes > write_handshakes)
          fail("write response without a write");
      end
      if (cfg_rvalid && cfg_rready) begin
        read_data_handshakes++;
        if (read_data_handshakes > read_handshakes)
          fail("read data without a read");
      end
      b_pending = cfg_bvalid && !cfg_bready;
      b_pending_resp = cfg_bresp;
      r_pending = cfg_rvalid && !cfg_rready;
      r_pending_data = {cfg_rresp, cfg_rdata};
    end
  end

  // Check that stby_ack rises only after every accepted transaction has its response
  // Sampled at the falling edge of clk_core. With clk_cfg low there, a handshake completes at the
  // next rising edge, so it counts only from the following sample on.
  int accepted_transactions = 0;
  int answered_transactions = 0;
  bit accepted_in_request = 0;
  bit ack_seen = 0;
  int standby_entries = 0;
  int standby_late_accepts = 0;
  always @(negedge clk_core) begin
    if (monitor_enable && rst_n) begin
      if (stby_ack && !ack_seen) begin
        standby_entries++;
        if (accepted_in_request)
          standby_late_accepts++;
        if (accepted_transactions - answered_transactions > int'(cfg_bvalid || cfg_rvalid))
          fail($sformatf("stby_ack rose with %0d accepted AXI transactions unanswered",
                         accepted_transactions - answered_transactions - int'(cfg_bvalid || cfg_rvalid)));
      end
      ack_seen = stby_ack;
      if (!stby_req)
        accepted_in_request = 0;
      if (!clk_cfg) begin
        if (cfg_awvalid && cfg_awready)
          accepted_transactions++;
        if (cfg_arvalid && cfg_arready)
          accepted_transactions++;
        if (stby_req && ((cfg_awvalid && cfg_awready) || (cfg_arvalid && cfg_arready)))
          accepted_in_request = 1;
        if (cfg_bvalid && cfg_bready)
          answered_transactions++;
        if (cfg_rvalid && cfg_rready)
          answered_transactions++;
      end
    end
  end

  function automatic string standby_summary();
    return $sformatf("%0d standby entries checked at stby_ack, %0d with a transaction accepted after stby_req",
                     standby_entries, standby_late_accepts);
  endfunction

  // Step to the master's drive point after a rising edge of clk_cfg
  task automatic cfg_drive_point();
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
  endtask

  // AXI4-Lite write; returns completed = 0 when a reset cut it off
  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, output bit completed);
    int generation = reset_generation;
    bit address_done = 0;
    bit data_done = 0;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int cycles = 0;
    completed = 0;
    response = 2'b11;
    cfg_drive_point();
    if (generation != reset_generation)
      return;
    cfg_awaddr = address;
    cfg_awvalid = 1;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_wvalid = !hold_write_data;
    while (!(address_done && data_done)) begin
      @(negedge clk_cfg);
      address_taken = cfg_awvalid && cfg_awready;
      data_taken = cfg_wvalid && cfg_wready;
      cfg_drive_point();
      if (generation != reset_generation)
        return;
      if (address_taken) begin
        address_done = 1;
        cfg_awvalid = 0;
      end
      if (data_taken) begin
        data_done = 1;
        cfg_wvalid = 0;
      end else if (!data_done && !hold_write_data) begin
        cfg_wvalid = 1;
      end
      if (++cycles > 5000) begin
        fail($sformatf("AXI write to %h not accepted", address));
        return;
      end
    end
    do begin
      @(negedge clk_cfg);
      response_taken = cfg_bvalid && cfg_bready;
      response = cfg_bresp;
      if (response_taken)
        break;
      cfg_drive_point();
      if (generation != reset_generation)
        return;
      if (++cycles > 5000) begin
        fail($sformatf("AXI write to %h without response", address));
        return;
      end
    end while (1);
    cfg_drive_point();
    completed = generation == reset_generation;
  endtask

  // AXI4-Lite read
  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit completed);
    int generation = reset_generation;
    int cycles = 0;
    bit taken;
    completed = 0;
    data = 0;
    response = 2'b11;
    cfg_drive_point();
    if (generation != reset_generation)
      return;
    cfg_araddr = address;
    cfg_arvalid = 1;
    do begin
      @(negedge clk_cfg);
      taken = cfg_arvalid && cfg_arready;
      cfg_drive_point();
      if (generation != reset_generation)
        return;
      if (++cycles > 5000) begin
        fail($sformatf("AXI read of %h not accepted", address));
        return;
      end
    end while (!taken);
    cfg_arvalid = 0;
    do begin
      @(negedge clk_cfg);
      taken = cfg_rvalid && cfg_rready;
      data = cfg_rdata;
      response = cfg_rresp;
      if (taken)
        break;
      cfg_drive_point();
      if (generation != reset_generation)
        return;
      if (++cycles > 5000) begin
        fail($sformatf("AXI read of %h without data", address));
        return;
      end
    end while (1);
    cfg_drive_point();
    completed = generation == reset_generation;
  endtask

  // Write through AXI, mirror into the model and check the response
  task automatic host_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    bit completed;
    pcp_model_pkg::access_t expected;
    axi_write(address, data, strobe, response, completed);
    if (!completed)
      return;
    expected = model.write(address, data, strobe);
    if (response != (expected == pcp_model_pkg::ACCESS_SLVERR ? 2'b10 : 2'b00))
      fail($sformatf("write %h: response %0d, expected %0d", address, response, expected == pcp_model_pkg::ACCESS_SLVERR ? 2 : 0));
  endtask

  // Read through AXI and compare with the model where it knows the value
  task automatic host_read(input bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit completed;
    bit [31:0] expected_data;
    pcp_model_pkg::access_t expected;
    axi_read(address, data, response, completed);
    if (!completed)
      return;
    expected = model.read(address, expected_data);
    if (response != (expected == pcp_model_pkg::ACCESS_SLVERR ? 2'b10 : 2'b00))
      fail($sformatf("read %h: response %0d, expected %0d", address, response, expected == pcp_model_pkg::ACCESS_SLVERR ? 2 : 0));
    else if (expected != pcp_model_pkg::ACCESS_VOLATILE && data != expected_data)
      fail($sformatf("read %h: %h, expected %h", address, data, expected_data));
  endtask

  task automatic check_read(input bit [15:0] address, input bit [31:0] mask, input bit [31:0] value,
                            input string name);
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (completed && (response != 0 || (data & mask) != (value & mask)))
      fail($sformatf("%s: read %h response %0d, expected %h under mask %h", name, data, response, value, mask));
  endtask

  // Bits that a knot word keeps
  function automatic bit [31:0] knot_mask(int curve, bit second_word);
    return second_word ? {16'hFFFF, model.base_mask(curve)} : {16'd0, model.x_mask(curve)};
  endfunction

  function automatic host_op_t write_op(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    host_op_t op;
    op.write = 1;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    return op;
  endfunction

  function automatic host_op_t read_op(bit [15:0] address);
    host_op_t op;
    op.write = 0;
    op.address = address;
    op.data = 0;
    op.strobe = 0;
    return op;
  endfunction

  // Issue transactions back to back and check the responses in order
  // Each request is raised right after its predecessor's address handshake, so it waits there until
  // the previous response has been taken.
  task automatic host_sequence(host_op_t ops[$], string what);
    bit [34:0] results[$];
    int issue_cycles = 0;
    int collect_cycles = 0;
    fork
      begin
        cfg_drive_point();
        foreach (ops[n]) begin
          bit taken;
          if (ops[n].write) begin
            cfg_awaddr = ops[n].address;
            cfg_wdata = ops[n].data;
            cfg_wstrb = ops[n].strobe;
            cfg_awvalid = 1;
            cfg_wvalid = 1;
          end else begin
            cfg_araddr = ops[n].address;
            cfg_arvalid = 1;
          end
          do begin
            @(negedge clk_cfg);
            taken = ops[n].write ? cfg_awvalid && cfg_awready : cfg_arvalid && cfg_arready;
            cfg_drive_point();
            issue_cycles++;
          end while (!taken && issue_cycles < 5000);
          cfg_awvalid = 0;
          cfg_wvalid = 0;
          cfg_arvalid = 0;
        end
      end
      begin
        while (results.size() < ops.size() && collect_cycles < 5000) begin
          @(negedge clk_cfg);
          if (cfg_bvalid && cfg_bready)
            results.push_back({1'b1, cfg_bresp, 32'd0});
          if (cfg_rvalid && cfg_rready)
            results.push_back({1'b0, cfg_rresp, cfg_rdata});
          collect_cycles++;
        end
      end
    join
    cfg_drive_point();

    // Compare in order with the model
    foreach (ops[n]) begin
      bit [31:0] expected_data;
      bit [1:0] expected_response;
      pcp_model_pkg::access_t expected;
      if (n >= results.size()) begin
        fail($sformatf("%s: transaction %0d of %0d (%s %h) got no response", what, n, ops.size(),
                       pick(ops[n].write, "write", "read"), ops[n].address));
        return;
      end
      if (ops[n].write)
        expected = model.write(ops[n].address, ops[n].data, ops[n].strobe);
      else
        expected = model.read(ops[n].address, expected_data);
      expected_response = expected == pcp_model_pkg::ACCESS_SLVERR ? 2'b10 : 2'b00;
      if (results[n][34] != ops[n].write)
        fail($sformatf("%s: transaction %0d (%s %h) answered on the %s channel", what, n,
                       pick(ops[n].write, "write", "read"), ops[n].address, pick(results[n][34], "B", "R")));
      else if (results[n][33:32] != expected_response)
        fail($sformatf("%s: transaction %0d (%s %h) response %0d, expected %0d", what, n,
                       pick(ops[n].write, "write", "read"), ops[n].address, results[n][33:32], expected_response));
      else if (!ops[n].write && results[n][31:0] != expected_data)
        fail($sformatf("%s: read %h right after %0d writes: %h, expected %h", what, ops[n].address, n,
                       results[n][31:0], expected_data));
    end
  endtask

  // Write a knot as the first transaction after a reset and read it back over its reset value
  task automatic first_knot_write(string what);
    int curve = random(pcp_model_pkg::CURVES);
    int knot = random(model.segments != 0 ? model.segments : 8);
    bit second_word = 1'(random(2));
    bit [15:0] address = pcp_model_pkg::curve_address(curve, knot, second_word);
    bit [31:0] value = random_word();
    bit [3:0] strobe = random(2) == 1 ? 4'hF : 4'(1 + random(14));
    bit [31:0] expected = pcp_model_pkg::merge_bytes(0, value, strobe) & knot_mask(curve, second_word);
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    first_knot_address = address;
    first_knot_data = value;
    first_knot_strobe = strobe;
    axi_write(address, value, strobe, response, completed);
    if (!completed || response != 0) begin
      fail($sformatf("knot write %h as the first transaction after %s: response %0d", address, what, response));
      return;
    end
    if (model.segments != 0)
      void'(model.write(address, value, strobe));
    axi_read(address, data, response, completed);
    if (!completed || response != 0 || data != expected)
      fail($sformatf("knot write as the first transaction after %s: curve %0d knot %0d word %0d strobe %b data %h, read %h response %0d, expected %h",
                     what, curve, knot, second_word, strobe, value, data, response, expected));
    else
      note($sformatf("resets: first transaction after %s writes curve %0d knot %0d word %0d strobe %b, read back %h",
                     what, curve, knot, second_word, strobe, data));
  endtask

  // Size the model from an ID value
  function automatic void learn_segments(bit [31:0] id);
    if (id[31:8] != 24'h5043_01 || id[7:0] < 8 || id[7:0] > pcp_model_pkg::MAX_SEGMENTS) begin
      fail($sformatf("ID %h: expected 0x504301 and SEGMENTS 8 to %0d", id, pcp_model_pkg::MAX_SEGMENTS));
      return;
    end
    if (model.segments != 0 && model.segments != id[7:0])
      fail($sformatf("ID %h: SEGMENTS changed from %0d", id, model.segments));
    model.segments = id[7:0];
  endfunction

  // Read ID after a reset and size the model from it
  task automatic read_segments();
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    axi_read(pcp_model_pkg::ADDR_ID, data, response, completed);
    if (!completed || response != 0)
      fail($sformatf("ID read: response %0d", response));
    else
      learn_segments(data);
    note($sformatf("SEGMENTS %0d from ID %h", model.segments, data));
  endtask

  // Aging bank access that may meet a closed window; returns the response
  task automatic aging_write(input int bank, input int word, input bit [31:0] data, output bit [1:0] response);
    bit completed;
    axi_write(pcp_model_pkg::sram_address(bank, word), data, 4'hF, response, completed);
    if (completed && response == 0)
      void'(model.write(pcp_model_pkg::sram_address(bank, word), data, 4'hF));
    if (completed && response != 0 && response != 2)
      fail($sformatf("aging write: response %0d", response));
  endtask

  task automatic aging_read(input int bank, input int word, output bit [31:0] data, output bit [1:0] response);
    bit completed;
    axi_read(pcp_model_pkg::sram_address(bank, word), data, response, completed);
    if (!completed)
      return;
    if (response == 0 && data != model.sram[bank][word])
      fail($sformatf("stress sum bank %0d zone %0d: %h, expected %h", bank, word, data, model.sram[bank][word]));
    if (response == 2 && data != 0)
      fail("aging read with SLVERR returned data");
    if (response != 0 && response != 2)
      fail($sformatf("aging read: response %0d", response));
  endtask

  // Compare stress sums of a list of zones with the model; the window must be open
  task automatic check_stress(input int first_zone, input int zones);
    bit [31:0] data;
    bit [1:0] response;
    for (int bank = 0; bank < 4; bank++)
      for (int zone = first_zone; zone < first_zone + zones; zone++) begin
        aging_read(bank, zone, data, response);
        if (response != 0)
          fail($sformatf("stress read bank %0d zone %0d: SLVERR in vertical blanking", bank, zone));
      end
  endtask

  task automatic clear_stress(input int first_zone, input int zones);
    bit [1:0] response;
    for (int bank = 0; bank < 4; bank++)
      for (int zone = first_zone; zone < first_zone + zones; zone++) begin
        aging_write(bank, zone, 0, response);
        if (response != 0)
          fail($sformatf("stress clear bank %0d zone %0d: SLVERR in vertical blanking", bank, zone));
      end
  endtask

  // Program one curve
  task automatic write_curve(int curve, curve_style_t style);
    bit degamma = curve < 3;
    for (int i = 0; i < model.segments; i++) begin
      bit [15:0] x;
      bit [15:0] base;
      bit [15:0] slope;
      if (style == CURVES_LAST_KNOT && i != model.segments - 1)
        continue;
      case (style)
        CURVES_RANDOM: begin
          x = degamma ? 16'(random(1024)) : 16'(random(65536));
          base = degamma ? 16'(random(65536)) : 16'(random(1024));
          slope = 16'(random(65536));
        end
        CURVES_LAST_KNOT: begin
          x = 0;
          base = degamma ? 16'(random(64)) : 16'(random(8));
          slope = degamma ? 16'(1000 + random(48)) : 16'(1000 + random(48));
        end
        CURVES_LINEAR: begin
          // Keep knot 0 over the whole input range with a slope that never saturates, so that
          // the products of the evaluators take every width of operand.
          x = i == 0 ? 16'd0 : (degamma ? 16'h03FF : 16'hFFFF);
          base = 16'(random(32));
          slope = 16'(random(1024 - 32));
        end
        default: begin
          real position;
          real next_position;
          real level;
          real next_level;
          int span = degamma ? 1024 / model.segments : 65536 / model.segments;
          x = i == 0 ? 16'd0 : 16'(i * span + random(span / 4) - span / 8);
          position = real'(x) / (degamma ? 1023.0 : 65535.0);
          next_position = real'(i == model.segments - 1 ? (degamma ? 1023 : 65535) : (i + 1) * span) /
                          (degamma ? 1023.0 : 65535.0);
          if (degamma) begin
            level = 65535.0 * (position ** 2.2);
            next_level = 65535.0 * (next_position ** 2.2);
            base = 16'(int'(level));
            slope = 16'(int'((next_level - level) * 16.0 / ((next_position - position) * 1023.0 + 0.5)));
          end else begin
            level = 1023.0 * (position ** (1.0 / 2.2));
            next_level = 1023.0 * (next_position ** (1.0 / 2.2));
            base = 16'(int'(level));
            if ((next_level - level) * 65536.0 / ((next_position - position) * 65535.0 + 0.5) > 65535.0)
              slope = 16'hFFFF;
            else
              slope = 16'(int'((next_level - level) * 65536.0 / ((next_position - position) * 65535.0 + 0.5)));
          end
        end
      endcase
      host_write(pcp_model_pkg::curve_address(curve, i, 0), {16'd0, x});
      host_write(pcp_model_pkg::curve_address(curve, i, 1), {slope, base});
    end
  endtask

  task automatic write_curves(curve_style_t style);
    for (int curve = 0; curve < pcp_model_pkg::CURVES; curve++)
      write_curve(curve, style);
  endtask

  // Draw new contents for the SRAM words that a frame of the given size reads
  function automatic void table_words(int width, int lines, bit extreme, ref bit [15:0] addresses[$],
                                      ref bit [31:0] values[$]);
    int columns = ((width - 2) >> 6) + 2;
    int grid_rows = ((lines - 1) >> 6) + 2;
    int zone_rows = ((lines - 1) >> 6) + 1;
    for (int gy = 0; gy < grid_rows; gy++)
      for (int gx = 0; gx < columns; gx++) begin
        bit [31:0] gain;
        bit [31:0] offset;
        for (int c = 0; c < 4; c++) begin
          gain[8*c +: 8] = extreme && random(4) == 0 ? 8'(random(2) * 255) : 8'(104 + random(48));
          offset[8*c +: 8] = extreme && random(4) == 0 ? 8'(random(2) ? 127 : 128) : 8'(random(41) - 20);
        end
        addresses.push_back(pcp_model_pkg::sram_address(pcp_model_pkg::BANK_GAIN_EVEN + (gy & 1), (gy >> 1) * pcp_model_pkg::GRID_COLUMNS + gx));
        values.push_back(gain);
        addresses.push_back(pcp_model_pkg::sram_address(pcp_model_pkg::BANK_OFFSET_EVEN + (gy & 1), (gy >> 1) * pcp_model_pkg::GRID_COLUMNS + gx));
        values.push_back(offset);
      end
    for (int zy = 0; zy < zone_rows; zy++)
      for (int zx = 0; zx < columns - 1; zx++) begin
        bit [31:0] gain;
        for (int c = 0; c < 4; c++)
          gain[8*c +: 8] = extreme && random(4) == 0 ? 8'hFF : 8'(112 + random(32));
        addresses.push_back(pcp_model_pkg::sram_address(pcp_model_pkg::BANK_AGING_GAIN, zy * pcp_model_pkg::ZONE_COLUMNS + zx));
        values.push_back(gain);
      end
  endfunction

  // Program the SRAM words that a frame of the given size reads
  task automatic write_tables(int width, int lines, bit extreme);
    bit [15:0] addresses[$];
    bit [31:0] values[$];
    table_words(width, lines, extreme, addresses, values);
    foreach (addresses[i])
      host_write(addresses[i], values[i]);
  endtask

  // Rewrite the tables in the vertical blanking of a queued frame, just before its first pair
  task automatic write_tables_in_blanking(int width, int lines);
    bit [15:0] addresses[$];
    bit [31:0] values[$];
    bit [1:0] response;
    bit completed;
    frame_record f = make_frame(width / 2, lines, 20, 700);
    table_words(width, lines, 1, addresses, values);

    // Mirror the words first, since the frame's expected output is computed as it starts
    foreach (addresses[i])
      void'(model.write(addresses[i], values[i], 4'hF));
    f.must_complete = 1;
    queue_frame(f);
    wait (driver_busy);
    #((700 - 20 - 16 * addresses.size()) * rx_period);
    foreach (addresses[i]) begin
      axi_write(addresses[i], values[i], 4'hF, response, completed);
      if (!completed || response != 0)
        fail($sformatf("table write %h in vertical blanking: response %0d", addresses[i], response));
    end
    if (rx_de || $realtime > f.t_vs + real'(f.vblank - 1) * rx_period)
      fail("table writes did not end in the vertical blanking");
    note($sformatf("%0d table words written, the last %0.1f ns before the frame's first pair", addresses.size(),
                   f.t_vs + real'(f.vblank - 1) * rx_period - $realtime));
    wait_idle(0);
    wait_frame_after(f.t_begin, 50000.0, "tables rewritten just before the first pair");
  endtask

  // Set the frame size in the register and the monitor
  task automatic set_geometry(int width, int lines);
    host_write(pcp_model_pkg::ADDR_GEOMETRY, {4'd0, 12'(lines), 4'd0, 12'(width)});
    monitor_pairs_per_line = width / 2;
    monitor_lines = lines;
  endtask

  // Program everything a frame relies on; geometry last
  task automatic configure(int width, int lines, curve_style_t style, bit extreme);
    host_write(pcp_model_pkg::ADDR_CTRL, 0);
    host_write(pcp_model_pkg::ADDR_WHITE, {16'd0, 8'(random(256)), 8'(random(256))});
    host_write(pcp_model_pkg::ADDR_PEAK_BUDGET, 32'hFFFF_FFFF);
    write_curves(style);
    write_tables(width, lines, extreme);
    set_geometry(width, lines);
  endtask

  // Build a frame of random pixels
  function automatic frame_record make_frame(int pairs_per_line, int lines, int hblank, int vblank);
    frame_record f = new();
    f.vblank = vblank;
    for (int y = 0; y < lines; y++) begin
      f.line_pairs.push_back(pairs_per_line);
      f.hblank.push_back(hblank);
      for (int i = 0; i < pairs_per_line; i++) begin
        bit [59:0] pair;
        case (random(16))
          0: pair = '1;
          1: pair = '0;
          default: pair = {30'(random(1 << 30)), 30'(random(1 << 30))};
        endcase
        f.pairs.push_back(pair);
      end
    end
    return f;
  endfunction

  // Step to the driver's next drive point: the values set before it are sampled at its rising edge
  task automatic rx_cycle();
    @(posedge clk_rx);
    #(DRIVE_DELAY);
  endtask

  // Send one frame on the receiver interface
  task automatic send_frame(frame_record f);
    int index = 0;
    int model_lines[$];
    bit [59:0] model_pairs[$];
    f.id = next_frame_id++;
    f.t_begin = $realtime;
    f.t_vs = $realtime;
    frames.push_back(f);

    // Compute the expected output with the state in force at the frame start
    foreach (f.line_pairs[y])
      if (y < monitor_lines) begin
        model_lines.push_back(f.line_pairs[y]);
        for (int i = 0; i < f.line_pairs[y]; i++)
          model_pairs.push_back(f.pairs[index + i]);
        index += f.line_pairs[y];
      end
    f.load = model.process_frame(model_pairs, model_lines, f.expected);
    index = 0;
    driver_busy = 1;

    // Vertical blanking with VS and HS pulses
    for (int c = 0; c < f.vblank; c++) begin
      rx_de = 0;
      rx_hs = c < f.hs_cycles;
      rx_vs = f.vblank < 6 ? c == 0 : c >= 1 && c < 1 + f.vs_cycles;
      if ((f.vblank < 6 && c == 0) || c == 1)
        f.t_vs = $realtime;
      rx_cycle();
      if (!rx_lock && !lock_glitch_active && f.valid_pairs < 0 && c >= (f.vblank < 6 ? 0 : 1))
        f.valid_pairs = 0;
      if (driver_abort) begin
        f.truncated = 1;
        driver_busy = 0;
        return;
      end
    end

    // Lines
    foreach (f.line_pairs[y]) begin
      driver_line = y;
      if (y > 0)
        for (int c = 0; c < f.hblank[y]; c++) begin
          rx_de = 0;
          rx_vs = 0;
          rx_hs = f.missing_hsync_line != y && (f.hblank[y] < 4 ? c == 0 : c >= 1 && c < 1 + f.hs_cycles);
          rx_cycle();
          if (!rx_lock && !lock_glitch_active && f.valid_pairs < 0)
            f.valid_pairs = index;
          if (driver_abort) begin
            f.truncated = 1;
            driver_busy = 0;
            return;
          end
        end
      for (int i = 0; i < f.line_pairs[y]; i++) begin
        driver_pair = i;
        rx_de = 1;
        rx_hs = 0;
        rx_vs = 0;
        rx_pixel0 = f.pairs[index][29:0];
        rx_pixel1 = f.pairs[index][59:30];
        index++;
        rx_cycle();
        if (!rx_lock && !lock_glitch_active && f.valid_pairs < 0)
          f.valid_pairs = index - 1;
        if (driver_abort) begin
          f.truncated = 1;
          rx_de = 0;
          driver_busy = 0;
          return;
        end
      end
    end
    rx_de = 0;
    f.t_end = $realtime;
    if (f.completes_in_model)
      model.complete_frame(f.load);
    driver_busy = 0;
  endtask

  // Feed queued frames back to back, or blanking
  initial forever begin
    if (!driver_hold && !driver_abort && send_queue.size() == 0 && auto_frames)
      send_queue.push_back(make_frame(auto_pairs, auto_lines, auto_hblank, auto_vblank));
    if (!driver_hold && !driver_abort && send_queue.size() > 0) begin
      send_frame(send_queue.pop_front());
    end else begin
      rx_de = 0;
      rx_vs = 0;
      rx_hs = 0;
      rx_cycle();
    end
  end

  // Match a finished output frame against the frames sent since the last match
  function automatic void close_output(bit complete);
    frame_record reference = null;
    frame_record found = null;
    if (!output_open)
      return;
    output_open = 0;
    foreach (frames[n]) begin
      frame_record f = frames[n];
      bit same = 1;
      if (f.id <= last_matched_id || f.valid_pairs == 0 || f.t_vs < last_reset_release || f.t_begin > output_start)
        continue;
      if (reference == null)
        reference = f;
      if (f.expected.size() < output_pairs.size() || (complete && f.expected.size() != output_pairs.size()))
        continue;
      // Pairs sent while a lock loss passes the synchronizer and the filter, about 6 core cycles, may
      // still enter, so a frame whose lock fell that close to its end may also complete.
      if (f.valid_pairs >= 0 && (complete ? f.pairs.size() > f.valid_pairs + LOCK_FILTER_PAIRS : output_pairs.size() > f.valid_pairs))
        continue;
      foreach (output_pairs[i])
        if (output_pairs[i] != f.expected[i]) begin
          same = 0;
          break;
        end
      if (same) begin
        found = f;
        break;
      end
    end
    if (found == null) begin
      string detail = "no input frame left to compare";
      if (reference != null)
        foreach (output_pairs[i])
          if (i >= reference.expected.size() || output_pairs[i] != reference.expected[i]) begin
            detail = $sformatf("first difference to frame %0d at pair %0d (line %0d): got %h, expected %h",
                               reference.id, i, i / monitor_pairs_per_line, output_pairs[i],
                               i < reference.expected.size() ? reference.expected[i] : 80'h0);
            break;
          end
      fail($sformatf("%s output frame of %0d pairs matches no input frame; %s",
                     pick(complete, "complete", "incomplete"), output_pairs.size(), detail));
      return;
    end
    last_matched_id = found.id;
    if (complete) begin
      found.matched = 2;
      complete_matches++;
      note($sformatf("output frame %0d complete and equal to the model%s", found.id,
                     pick(found.valid_pairs >= 0, $sformatf(", the lock fell %0d pairs before its end", found.pairs.size() - found.valid_pairs), "")));
    end else begin
      found.matched = 1;
      incomplete_frames++;
      if (output_late_pairs > LATE_PAIR_LIMIT)
        fail($sformatf("%0d pairs of abandoned frame %0d transferred after the abandonment", output_late_pairs, found.id));
      note($sformatf("output frame %0d abandoned after %0d pairs (%0d after the abandonment)", found.id,
                     output_pairs.size(), output_late_pairs));
    end
  endfunction

  // Take pairs from the transmitter interface: sample at the falling edge, act at the rising edge
  bit tx_sampled = 0;
  bit [83:0] tx_sample;
  always @(negedge clk_tx) begin
    tx_sample = {tx_valid, tx_ready, tx_sof, tx_eol, tx_pixel1, tx_pixel0};
    tx_sampled = rst_n;
  end

  always @(posedge clk_tx) begin
    if (monitor_enable && rst_n && tx_sampled) begin
      bit sample_valid;
      bit sample_ready;
      bit sample_sof;
      bit sample_eol;
      sample_valid = tx_sample[83];
      sample_ready = tx_sample[82];
      sample_sof = tx_sample[81];
      sample_eol = tx_sample[80];
      if (held_valid && (!sample_valid || tx_sample[81:0] != held_data))
        fail("offered tx pair changed or withdrawn before it was taken");
      held_valid = sample_valid && !sample_ready;
      held_data = tx_sample[81:0];
      if (sample_valid && sample_ready) begin
        if (sample_sof) begin
          close_output(0);
          output_open = 1;
          output_pairs.delete();
          output_start = $realtime;
          output_late_pairs = 0;
        end
        if (!output_open) begin
          fail("tx pair outside a frame (no tx_sof since the last frame)");
        end else begin
          if (sample_eol != ((output_pairs.size() + 1) % monitor_pairs_per_line == 0))
            fail($sformatf("tx_eol %0d at pair %0d", sample_eol, output_pairs.size()));
          output_pairs.push_back(tx_sample[79:0]);
          if (abandon_reference > output_start && $realtime > abandon_reference)
            output_late_pairs++;
          if (output_pairs.size() == monitor_pairs_per_line * monitor_lines)
            close_output(1);
        end
      end
    end
    tx_sampled = 0;
  end

  // Wait for a complete output frame of an input frame that began after a given time
  task automatic wait_frame_after(realtime after, realtime timeout, string what);
    realtime limit = $realtime + timeout;
    forever begin
      foreach (frames[n])
        if (frames[n].matched == 2 && frames[n].t_begin >= after)
          return;
      if ($realtime > limit) begin
        fail($sformatf("no complete output frame after %s", what));
        return;
      end
      #(10 * core_period);
    end
  endtask

  // Wait until the driver has sent all queued frames and the output has drained
  task automatic wait_idle(realtime drain);
    realtime limit = $realtime + 2_000_000.0;
    while ((send_queue.size() > 0 || driver_busy) && $realtime < limit)
      #(10 * core_period);
    #(drain);
  endtask

  task automatic queue_frame(frame_record f);
    send_queue.push_back(f);
  endtask

  function automatic realtime frame_time(int pairs_per_line, int lines, int hblank, int vblank);
    return rx_period * ((pairs_per_line + hblank) * lines + vblank);
  endfunction

  // Frames that must have come out whole: eligible, not cut, away from every disruption
  task automatic check_lost_frames(realtime horizon);
    realtime drain = 400.0 * (core_period > tx_period ? core_period : tx_period) + 20.0 * rx_period;
    realtime settle = 40.0 * core_period + 10.0 * rx_period;
    int checked = 0;
    foreach (frames[n]) begin
      frame_record f = frames[n];
      bit must = f.valid_pairs < 0 && !f.truncated && f.t_end > 0 && f.t_end + drain < horizon;
      if (f.must_complete == 0)
        must = 0;
      foreach (disruptions[d])
        if (disruptions[d].t_start < f.t_end + drain && disruptions[d].t_end + settle > f.t_begin)
          must = 0;
      if (f.must_complete == 1)
        must = 1;
      if (must) begin
        checked++;
        if (f.matched != 2)
          fail($sformatf("input frame %0d did not come out whole", f.id));
      end
    end
    note($sformatf("%0d frames required whole at the output, %0d complete matches, %0d abandoned at the output",
                   checked, complete_matches, incomplete_frames));
  endtask

  // Chip reset of a given length; the master and the monitor restart with it
  task automatic pulse_reset(realtime length);
    rst_n = 0;
    reset_generation++;
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_arvalid = 0;
    close_output(0);
    held_valid = 0;
    tx_sampled = 0;
    b_pending = 0;
    r_pending = 0;
    write_handshakes = 0;
    data_handshakes = 0;
    response_handshakes = 0;
    read_handshakes = 0;
    read_data_handshakes = 0;
    accepted_transactions = 0;
    answered_transactions = 0;
    accepted_in_request = 0;
    ack_seen = 0;
    model.reset();
    #(length);
    rst_n = 1;
    last_reset_release = $realtime;
    monitor_enable = 1;
  endtask

  // Standby with the clock controller's stop of clk_core; stop_level 0 or 1 stops with clk_cfg at that level
  task automatic standby_cycle(realtime stopped, bit drop_lock, realtime lock_return, int stop_level = -1);
    int edges = 0;
    disruption_t window;
    window.t_start = $realtime;
    stby_req = 1;
    abandon_reference = $realtime + 8.0 * core_period;
    while (!stby_ack) begin
      @(posedge clk_core);
      edges++;
      if (edges > STANDBY_BOUND) begin
        fail($sformatf("stby_ack not high %0d core cycles after stby_req", STANDBY_BOUND));
        break;
      end
    end
    if (drop_lock)
      rx_lock = 0;
    #(random_time(3.0 * core_period));

    // Stop after a rising edge that leaves clk_cfg at the chosen level
    // The generator finishes the cycle in progress and skips the next rising edge, so clk_cfg keeps
    // the value that the last rising edge gave it.
    if (stop_level >= 0) begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      if (clk_cfg !== 1'(stop_level)) begin
        @(posedge clk_core);
        #(DRIVE_DELAY);
      end
    end
    core_run = 0;
    #(stopped);
    if (stop_level >= 0) begin
      if (clk_core !== 0 || clk_cfg !== 1'(stop_level))
        fail($sformatf("clocks stopped with clk_core %b and clk_cfg %b, expected clk_cfg %0d", clk_core, clk_cfg, stop_level));
      else
        note($sformatf("standby: clocks stopped %0.1f ns with clk_cfg %s", stopped, pick(stop_level == 1, "high", "low")));
    end
    core_run = 1;
    repeat (2 + random(6))
      @(posedge clk_core);
    #(random_time(core_period));
    stby_req = 0;
    -> standby_exit;
    edges = 0;
    while (stby_ack) begin
      @(posedge clk_core);
      if (++edges > 20) begin
        fail("stby_ack still high after stby_req fell");
        break;
      end
    end
    if (drop_lock) begin
      #(lock_return);
      rx_lock = 1;
    end
    window.t_end = $realtime + 20.0 * core_period;
    disruptions.push_back(window);
  endtask

  // Receiver link loss: rx_lock low for a given number of core cycles
  task automatic lock_loss(int cycles);
    disruption_t window;
    window.t_start = $realtime;
    rx_lock = 0;
    abandon_reference = $realtime + 10.0 * core_period;
    #(cycles * core_period);
    rx_lock = 1;
    window.t_end = $realtime + 20.0 * core_period;
    disruptions.push_back(window);
  endtask

  // Step to a random point of a clk_core cycle clear of its rising edges, so that a pulse of n
  // periods from here spans exactly n rising edges
  task automatic core_cycle_phase();
    @(posedge clk_core);
    #(DRIVE_DELAY + random_time(core_period - 2.0 * DRIVE_DELAY));
  endtask

  // Drop rx_lock for exactly the given number of clk_core samples
  task automatic lock_drop(int samples);
    core_cycle_phase();
    rx_lock = 0;
    #(samples * core_period);
    rx_lock = 1;
  endtask

  // Lock glitch that the filter must ignore
  task automatic lock_glitch(int samples);
    lock_glitch_active = 1;
    lock_drop(samples);
    lock_glitch_active = 0;
  endtask

  task automatic stop_rx(realtime stopped, bit link_loss);
    disruption_t window;
    window.t_start = $realtime;
    rx_run = 0;
    if (link_loss) begin
      #(random_time(40.0));
      rx_lock = 0;
      driver_abort = 1;
      abandon_reference = $realtime + 10.0 * core_period;
    end
    #(stopped);
    rx_run = 1;
    if (link_loss) begin
      #(100.0 + random_time(400.0));
      rx_lock = 1;
      driver_abort = 0;
    end
    window.t_end = $realtime + 10.0 * rx_period;
    disruptions.push_back(window);
  endtask

  task automatic stop_tx(realtime stopped);
    disruption_t window;
    window.t_start = $realtime;
    tx_run = 0;
    #(stopped);
    tx_run = 1;
    abandon_reference = $realtime;
    window.t_end = $realtime;
    disruptions.push_back(window);
  endtask

  // Read the interrupt status, check the expected bits and clear them
  task automatic check_irq(bit [4:0] must_be_set, bit [4:0] must_be_clear, string what);
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    axi_read(pcp_model_pkg::ADDR_IRQ_STATUS, data, response, completed);
    if ((data[4:0] & must_be_set) != must_be_set || (data[4:0] & must_be_clear) != 0)
      fail($sformatf("%s: IRQ_STATUS %b, expected set %b and clear %b", what, data[4:0], must_be_set, must_be_clear));
    host_write(pcp_model_pkg::ADDR_IRQ_STATUS, 32'h1F);
  endtask

  task automatic read_counter(bit [15:0] address, output bit [31:0] value);
    bit [1:0] response;
    bit completed;
    axi_read(address, value, response, completed);
    if (completed && response != 0)
      fail($sformatf("counter %h: response %0d", address, response));
  endtask

  task automatic check_peak_gain(string what);
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    axi_read(pcp_model_pkg::ADDR_PEAK_GAIN, data, response, completed);
    if (data != model.peak_gain)
      fail($sformatf("%s: PEAK_GAIN %0d, expected %0d", what, data, model.peak_gain));
    else
      note($sformatf("%s: PEAK_GAIN %0d as the model", what, data));
  endtask

  // Send frames one at a time and wait for each to come out
  task automatic run_frame(frame_record f, bit must);
    realtime timeout = 4.0 * frame_time(f.line_pairs[0], f.line_pairs.size(), f.hblank[0], f.vblank) + 20000.0;
    f.must_complete = must;
    queue_frame(f);
    wait_idle(0);
    if (must)
      wait_frame_after(f.t_begin, timeout, $sformatf("frame %0d", f.id));
    else
      #(300.0 * core_period);
  endtask

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    bit [31:0] pairs;
    bit [31:0] busy;
    bit [31:0] data;
    int frame_count = 4;
    note("workload: configure 1920 x 4, gamma curves");
    configure(1920, 4, CURVES_GAMMA, 0);
    clear_stress(0, pcp_model_pkg::ZONE_COLUMNS);
    host_write(pcp_model_pkg::ADDR_IRQ_STATUS, 32'h1F);
    host_write(pcp_model_pkg::ADDR_PERF_PAIRS, 0);
    note("workload: 4 frames of full-width lines at clk_rx 74.25 MHz, tx_ready high");
    for (int n = 0; n < frame_count; n++) begin
      frame_record f = make_frame(960, 4, 140, n == 0 ? 400 : 300);
      f.must_complete = 1;
      queue_frame(f);
    end
    wait_idle(0);
    wait_frame_after(frames[frames.size() - 1].t_begin, 100000.0, "the last workload frame");
    check_irq(5'b00001, 5'b11110, "workload");
    note("workload: stress sums of the 30 zones against the model");
    check_stress(0, pcp_model_pkg::ZONE_COLUMNS);
    read_counter(pcp_model_pkg::ADDR_FRAME_COUNT, data);
    if (data != frame_count)
      fail($sformatf("FRAME_COUNT %0d, expected %0d", data, frame_count));
    read_counter(pcp_model_pkg::ADDR_DROP_COUNT, data);
    if (data != 0)
      fail($sformatf("DROP_COUNT %0d, expected 0", data));
    read_counter(pcp_model_pkg::ADDR_PERF_PAIRS, pairs);
    read_counter(pcp_model_pkg::ADDR_PERF_BUSY, busy);
    note($sformatf("PERF_PAIRS %0d, PERF_BUSY %0d", pairs, busy));
    if (pairs != frame_count * 4 * 960)
      fail($sformatf("PERF_PAIRS %0d, expected %0d (pair lost or added)", pairs, frame_count * 4 * 960));
    if (busy == 0)
      fail("PERF_BUSY is 0");
    else
      $display("FIGURE mpixels_per_s %0.2f", 2.0 * real'(pairs) / real'(busy) * 82.5);
  endtask

  // ---------------------------------------------------------------- restart
  // Count the pairs of a frame on which two model states give different output
  function automatic int frame_differences(pcp_model_pkg::pcp_model first, pcp_model_pkg::pcp_model second,
                                           frame_record f);
    pcp_model_pkg::pcp_model first_copy = new first;
    pcp_model_pkg::pcp_model second_copy = new second;
    bit [59:0] pairs[$] = f.pairs;
    int lines[$] = f.line_pairs;
    bit [79:0] first_output[$];
    bit [79:0] second_output[$];
    int count = 0;
    void'(first_copy.process_frame(pairs, lines, first_output));
    void'(second_copy.process_frame(pairs, lines, second_output));
    foreach (first_output[i])
      if (first_output[i] != second_output[i])
        count++;
    return count;
  endfunction

  // Knot writes just before and just after standby, with the clocks stopped once with clk_cfg high and
  // once low. The next frame must match the model with both writes, and each write must change it.
  task automatic standby_knot_writes();
    for (int n = 0; n < 2; n++) begin
      int level = 1 - n;
      bit at_request = (n + seed) % 2 == 1;
      int before_curve = random(3);
      int before_knot = random(model.segments);
      int after_curve = 3 + random(4);
      int after_knot = 0;
      bit [15:0] before_address = pcp_model_pkg::curve_address(before_curve, before_knot, 1);
      bit [15:0] after_address = pcp_model_pkg::curve_address(after_curve, after_knot, 1);
      bit [31:0] before_value = random_word();
      bit [31:0] after_value = random_word();
      bit [3:0] after_strobe = 4'b0001 | 4'(random(7) << 1);
      bit before_done = 0;
      realtime before_finished;
      realtime exit_time;
      bit [31:0] data;
      int before_changes;
      int after_changes;
      realtime released;
      pcp_model_pkg::pcp_model unchanged;
      pcp_model_pkg::pcp_model halfway;
      frame_record f = make_frame(63, 4, 20, 72);

      // Change BASE[7:0] of the regamma knot, so that the partial write shows in the pixels
      after_value[7:0] = model.knot_base[after_curve][after_knot][7:0] ^ 8'(64 + random(192));
      note($sformatf("restart: knot writes around standby with clk_cfg %s while stopped; curve %0d knot %0d %s, then curve %0d knot %0d strobe %b after",
                     pick(level == 1, "high", "low"), before_curve, before_knot,
                     pick(at_request, "raised with stby_req", "accepted just before stby_req"), after_curve, after_knot, after_strobe));
      driver_hold = 1;
      wait_idle(200.0 * core_period);
      unchanged = new model;
      fork
        begin
          bit [1:0] response;
          bit completed;
          axi_write(before_address, before_value, 4'hF, response, completed);
          if (!completed || response != 0)
            fail($sformatf("knot write %h before standby: response %0d", before_address, response));
          before_finished = $realtime;
          before_done = 1;
        end
        begin
          if (at_request) begin
            cfg_drive_point();
          end else begin
            do
              @(negedge clk_cfg);
            while (!(cfg_awvalid && cfg_awready));
            cfg_drive_point();
          end
          fork
            standby_cycle(20.0 * core_period + random_time(100.0 * core_period), 0, 0, level);
            begin
              bit [1:0] response;
              bit completed;
              @(standby_exit);
              exit_time = $realtime;
              wait (before_done);
              axi_write(after_address, after_value, after_strobe, response, completed);
              if (!completed || response != 0)
                fail($sformatf("knot write %h after standby: response %0d", after_address, response));
            end
          join
        end
      join

      note($sformatf("restart: the write before standby completed %s stby_req fell", pick(before_finished < exit_time, "before", "after")));

      // Read both knots back
      void'(model.write(before_address, before_value, 4'hF));
      halfway = new model;
      void'(model.write(after_address, after_value, after_strobe));
      host_read(before_address, data);
      host_read(after_address, data);

      // Send the next frame, which must show both writes
      before_changes = frame_differences(unchanged, halfway, f);
      after_changes = frame_differences(halfway, model, f);
      if (before_changes == 0 || after_changes == 0)
        fail($sformatf("knot writes around standby change %0d and %0d pairs of the next frame; each must change some",
                       before_changes, after_changes));
      note($sformatf("restart: knots read back; the writes change %0d and %0d of the next frame's %0d pairs",
                     before_changes, after_changes, f.pairs.size()));
      f.must_complete = 1;
      queue_frame(f);
      released = $realtime;
      driver_hold = 0;
      wait_frame_after(released, 5.0 * frame_time(63, 4, 20, 72) + 20000.0, "knot writes around standby");
      if (f.matched != 2)
        fail("the first frame after the knot writes around standby did not come out equal to the model");
      else
        note($sformatf("restart: frame %0d after the knot writes around standby equal to the model", f.id));
    end
  endtask

  task automatic test_restart();
    int events[$];
    longint start_cycles;
    realtime frame_period;
    note("restart: configure 126 x 4, PEAK_EN 0");
    configure(126, 4, CURVES_GAMMA, 0);
    clear_stress(0, 2);
    auto_pairs = 63;
    auto_lines = 4;
    auto_hblank = 20;
    auto_vblank = 72;
    frame_period = frame_time(63, 4, 20, 72);
    auto_frames = 1;
    wait_frame_after(0, 4.0 * frame_period + 10000.0, "the start");
    standby_knot_writes();
    for (int i = 0; i < 8; i++) begin
      events.push_back(0);
      events.push_back(1);
      events.push_back(2);
    end
    events.shuffle();
    start_cycles = core_cycles;
    foreach (events[n]) begin
      realtime recovered;
      #(random_time(frame_period));
      case (events[n])
        0: begin
          bit link_loss = n % 2 == 0;
          realtime stopped = 50.0 * core_period + random_time(400.0 * core_period);
          note($sformatf("restart event %0d: clk_rx stopped for %0.1f ns%s", n, stopped, pick(link_loss, " with lock loss", "")));
          stop_rx(stopped, link_loss);
        end
        1: begin
          realtime stopped = 300.0 * core_period + random_time(300.0 * core_period);
          note($sformatf("restart event %0d: clk_tx stopped for %0.1f ns", n, stopped));
          stop_tx(stopped);
        end
        default: begin
          bit paused = random(2) == 1;
          bit drop_lock = random(2) == 1;
          bit [31:0] sums_before[8];
          bit [31:0] sums_after[8];
          bit [1:0] response;
          realtime stopped = 20.0 * core_period + random_time(300.0 * core_period);
          note($sformatf("restart event %0d: standby, clk_core stopped %0.1f ns%s%s", n, stopped,
                         pick(drop_lock, ", lock lost during standby", ""), pick(paused, ", input paused, stress sums kept", "")));
          if (paused) begin
            driver_hold = 1;
            wait_idle(200.0 * core_period);
            for (int i = 0; i < 8; i++) begin
              axi_read_sum(i / 2, i % 2, sums_before[i], response);
              if (response != 0)
                fail("stress read before standby: SLVERR");
            end
            #(random_time(5.0 * core_period));
          end
          standby_cycle(stopped, drop_lock, 100.0 + random_time(300.0));
          if (paused) begin
            for (int i = 0; i < 8; i++) begin
              axi_read_sum(i / 2, i % 2, sums_after[i], response);
              if (response != 0 || sums_after[i] != sums_before[i])
                fail($sformatf("stress sum bank %0d zone %0d: %h before standby, %h after", i / 2, i % 2, sums_before[i], sums_after[i]));
            end
            driver_hold = 0;
          end
        end
      endcase
      recovered = disruptions[disruptions.size() - 1].t_end;
      wait_frame_after(recovered, 5.0 * frame_period + 20000.0, $sformatf("restart event %0d", n));
    end
    note($sformatf("restart: 24 stops in %0d core cycles", core_cycles - start_cycles));
    note({"restart: ", standby_summary()});
    if (core_cycles - start_cycles >= 50000)
      fail("restart test took 50,000 core cycles or more");
    auto_frames = 0;
    wait_idle(800.0 * core_period);
    check_lost_frames($realtime);
  endtask

  task automatic axi_read_sum(int bank, int zone, output bit [31:0] data, output bit [1:0] response);
    bit completed;
    axi_read(pcp_model_pkg::sram_address(bank, zone), data, response, completed);
  endtask

  // ---------------------------------------------------------------- resets
  task automatic reprogram_after_reset();
    host_write(pcp_model_pkg::ADDR_WHITE, {16'd0, 8'(random(256)), 8'(random(256))});
    write_curves(CURVES_LAST_KNOT);
    write_tables(126, 4, 0);
    set_geometry(126, 4);
  endtask

  // Reset in mid-traffic; the first access after it ends is a knot write in the first clk_cfg cycle
  task automatic reset_event(string what, realtime offset, bit [15:0] first_address, bit [31:0] first_old,
                             bit [31:0] first_new);
    disruption_t window;
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    #(offset);
    note($sformatf("resets: %s", what));
    window.t_start = $realtime;
    driver_hold = 1;
    pulse_reset(RESET_LENGTH);
    first_knot_write(what);
    axi_read(first_address, data, response, completed);
    if (!completed || response != 0 || (data != first_old && data != first_new))
      fail($sformatf("read after reset (%s): %h response %0d, expected %h or %h", what, data, response,
                     first_old, first_new));
    reprogram_after_reset();
    window.t_end = $realtime;
    disruptions.push_back(window);
    driver_hold = 0;
    wait_frame_after(window.t_end, 8.0 * frame_time(63, 4, 20, 72) + 20000.0, what);
  endtask

  // Sweep a reset across a knot write; the knot must read its reset value afterwards
  task automatic knot_reset_sweep();
    for (int k = 0; k < 10; k++) begin
      int curve = random(pcp_model_pkg::CURVES);
      int knot = random(model.segments);
      bit [15:0] address = pcp_model_pkg::curve_address(curve, knot, k % 2);
      fork
        begin
          bit [1:0] response;
          bit completed;
          axi_write(address, random_word() | 32'h0101_0101, 4'hF, response, completed);
        end
        begin
          bit [31:0] data;
          wait (cfg_awvalid);
          @(posedge clk_cfg);
          repeat (k)
            @(posedge clk_core);
          #(random_time(core_period));
          note($sformatf("resets: reset %0d core cycles into a knot write to curve %0d knot %0d", k, curve, knot));
          pulse_reset(RESET_LENGTH);
          first_knot_write($sformatf("a reset %0d core cycles into a knot write", k));
          host_read(address, data);
        end
      join
    end
  endtask

  // Knot writes read back at once on every curve: full words, single byte lanes, back-to-back writes
  // to one knot and to two curves, and a write and a read raised in the same cycle
  task automatic knot_read_after_write();
    note("resets: knot writes read back at once on each curve");
    for (int curve = 0; curve < pcp_model_pkg::CURVES; curve++) begin
      int knot = random(model.segments);
      int other_curve = (curve + 1 + random(pcp_model_pkg::CURVES - 1)) % pcp_model_pkg::CURVES;
      bit [15:0] x_address = pcp_model_pkg::curve_address(curve, knot, 0);
      bit [15:0] bs_address = pcp_model_pkg::curve_address(curve, knot, 1);
      bit [15:0] other_address = pcp_model_pkg::curve_address(other_curve, random(model.segments), 1);
      string what = $sformatf("curve %0d knot %0d", curve, knot);
      host_op_t ops[$];

      // Write and read each word at once
      ops = {write_op(x_address, random_word(), 4'hF), read_op(x_address),
             write_op(bs_address, random_word(), 4'hF), read_op(bs_address)};
      host_sequence(ops, {what, ", full words"});

      // Write one byte lane at a time
      ops.delete();
      for (int lane = 0; lane < 4; lane++) begin
        ops.push_back(write_op(bs_address, random_word(), 4'(1 << lane)));
        ops.push_back(read_op(bs_address));
        ops.push_back(write_op(x_address, random_word(), 4'(1 << lane)));
        ops.push_back(read_op(x_address));
      end
      host_sequence(ops, {what, ", single byte lanes"});

      // Write one knot back to back, then read
      ops = {write_op(bs_address, random_word(), 4'hF), write_op(bs_address, random_word(), 4'(1 + random(14))),
             write_op(bs_address, random_word(), 4'(1 + random(14))), read_op(bs_address),
             write_op(x_address, random_word(), 4'(1 + random(14))), write_op(bs_address, random_word(), 4'(1 + random(14))),
             read_op(x_address), read_op(bs_address)};
      host_sequence(ops, {what, ", back-to-back writes to one knot"});

      // Write two curves back to back, then read both
      ops = {write_op(bs_address, random_word(), 4'hF), write_op(other_address, random_word(), 4'hF),
             read_op(bs_address), read_op(other_address),
             write_op(other_address, random_word(), 4'(1 + random(14))), read_op(bs_address), read_op(other_address)};
      host_sequence(ops, $sformatf("%s, back-to-back writes to curves %0d and %0d", what, curve, other_curve));

      // Raise a write and a read of one knot in the same cycle; the write is served first
      begin
        bit [31:0] value = random_word();
        bit [3:0] strobe = 4'(1 + random(14));
        bit [31:0] read_data;
        bit [31:0] expected;
        bit [1:0] write_response;
        bit [1:0] read_response;
        bit write_done;
        bit read_done;
        void'(model.write(bs_address, value, strobe));
        void'(model.read(bs_address, expected));
        fork
          axi_write(bs_address, value, strobe, write_response, write_done);
          axi_read(bs_address, read_data, read_response, read_done);
        join
        if (!write_done || !read_done || write_response != 0 || read_response != 0 || read_data != expected)
          fail($sformatf("%s: write and read raised together, read %h response %0d, expected %h (write first)", what,
                         read_data, read_response, expected));
      end
      note($sformatf("resets: %s read back after full, byte-lane, back-to-back and concurrent writes", what));
    end
  endtask

  task automatic test_resets();
    bit [31:0] word_old;
    bit [31:0] word_new;
    bit [1:0] response;
    bit completed;
    realtime frame_period = frame_time(63, 4, 20, 72);
    bit [31:0] id_value;

    note("resets: first reset after random activity from an unknown state");
    rx_lock = 1;
    #(random_time(100.0));
    pulse_reset(RESET_LENGTH);
    first_knot_write("the first reset");
    axi_read(pcp_model_pkg::ADDR_ID, word_old, response, completed);
    if (!completed || response != 0)
      fail($sformatf("ID read after the first reset: %h response %0d", word_old, response));
    learn_segments(word_old);
    void'(model.write(first_knot_address, first_knot_data, first_knot_strobe));
    id_value = 32'h5043_0100 + 32'(model.segments);
    knot_reset_sweep();
    knot_read_after_write();
    reprogram_after_reset();
    host_write(pcp_model_pkg::sram_address(pcp_model_pkg::BANK_GAIN_EVEN, 200), 32'h1111_1111);
    auto_pairs = 63;
    auto_lines = 4;
    auto_hblank = 20;
    auto_vblank = 72;
    auto_frames = 1;
    wait_frame_after(0, 4.0 * frame_period + 10000.0, "the first reset");

    // Sweep the reset across an SRAM write through the host bridge
    for (int k = 0; k < 8; k++) begin
      bit [31:0] old_value = model.sram[pcp_model_pkg::BANK_GAIN_EVEN][200];
      bit [31:0] new_value = random_word();
      #(random_time(frame_period));
      fork
        begin
          bit [1:0] write_response;
          bit write_done;
          axi_write(pcp_model_pkg::sram_address(pcp_model_pkg::BANK_GAIN_EVEN, 200), new_value, 4'hF, write_response, write_done);
        end
        begin
          wait (cfg_awvalid);
          @(posedge clk_cfg);
          repeat (k)
            @(posedge clk_core);
          model.sram[pcp_model_pkg::BANK_GAIN_EVEN][200] = old_value;
          reset_event($sformatf("reset %0d core cycles into an SRAM write", k), random_time(core_period),
                      pcp_model_pkg::sram_address(pcp_model_pkg::BANK_GAIN_EVEN, 200), old_value, new_value);
        end
      join
      host_write(pcp_model_pkg::sram_address(pcp_model_pkg::BANK_GAIN_EVEN, 200), new_value);
    end

    // Sweep the reset across an SRAM read
    for (int k = 0; k < 4; k++) begin
      bit [31:0] value = model.sram[pcp_model_pkg::BANK_GAIN_EVEN][200];
      #(random_time(frame_period));
      fork
        begin
          bit [31:0] read_data;
          bit [1:0] read_response;
          bit read_done;
          axi_read(pcp_model_pkg::sram_address(pcp_model_pkg::BANK_GAIN_EVEN, 200), read_data, read_response, read_done);
          if (read_done && read_data != value)
            fail("SRAM read before a reset returned wrong data");
        end
        begin
          wait (cfg_arvalid);
          @(posedge clk_cfg);
          repeat (2 * k)
            @(posedge clk_core);
          reset_event($sformatf("reset %0d core cycles into an SRAM read", 2 * k), random_time(core_period),
                      pcp_model_pkg::sram_address(pcp_model_pkg::BANK_GAIN_EVEN, 200), value, value);
        end
      join
    end

    // Sweep the reset across output FIFO traffic
    for (int k = 0; k < 8; k++) begin
      #(random_time(frame_period));
      wait (tx_valid && tx_ready);
      @(posedge clk_tx);
      repeat (k)
        @(posedge clk_core);
      reset_event($sformatf("reset %0d core cycles after a tx transfer", k), random_time(core_period), pcp_model_pkg::ADDR_ID,
                  id_value, id_value);
    end

    // Reset with one asynchronous clock stopped
    begin
      disruption_t window;
      #(random_time(frame_period));
      note("resets: reset while clk_tx is stopped");
      window.t_start = $realtime;
      tx_run = 0;
      #(200.0);
      driver_hold = 1;
      pulse_reset(RESET_LENGTH);
      first_knot_write("a reset with clk_tx stopped");
      #(200.0);
      tx_run = 1;
      reprogram_after_reset();
      window.t_end = $realtime;
      disruptions.push_back(window);
      driver_hold = 0;
      wait_frame_after(window.t_end, 8.0 * frame_period + 20000.0, "reset with clk_tx stopped");

      #(random_time(frame_period));
      note("resets: reset while clk_rx is stopped");
      window.t_start = $realtime;
      rx_run = 0;
      #(200.0);
      driver_hold = 1;
      pulse_reset(RESET_LENGTH);
      first_knot_write("a reset with clk_rx stopped");
      #(200.0);
      rx_run = 1;
      reprogram_after_reset();
      window.t_end = $realtime;
      disruptions.push_back(window);
      driver_hold = 0;
      wait_frame_after(window.t_end, 8.0 * frame_period + 20000.0, "reset with clk_rx stopped");
    end

    // Lock loss alone at its minimum length
    for (int k = 0; k < 4; k++) begin
      #(random_time(frame_period));
      note("resets: lock loss of 4 core cycles in mid-traffic");
      lock_loss(4);
      wait_frame_after(disruptions[disruptions.size() - 1].t_end, 6.0 * frame_period + 20000.0, "a lock loss");
    end

    // Lock loss and chip reset together
    begin
      disruption_t window;
      #(random_time(frame_period));
      note("resets: lock loss and chip reset together");
      window.t_start = $realtime;
      driver_hold = 1;
      rx_lock = 0;
      #(random_time(20.0));
      pulse_reset(RESET_LENGTH);
      #(random_time(30.0));
      rx_lock = 1;
      first_knot_write("a reset with lock loss");
      axi_read(pcp_model_pkg::ADDR_ID, word_old, response, completed);
      if (!completed || word_old != id_value)
        fail("ID read after reset with lock loss");
      reprogram_after_reset();
      window.t_end = $realtime;
      disruptions.push_back(window);
      driver_hold = 0;
      wait_frame_after(window.t_end, 8.0 * frame_period + 20000.0, "reset with lock loss");
    end
    auto_frames = 0;
    wait_idle(800.0 * core_period);
    check_lost_frames($realtime);
    test_mode_resets();
  endtask

  // Chip reset that sets test_mode halfway through
  task automatic test_mode_reset(bit mode, string what);
    fork
      pulse_reset(RESET_LENGTH);
      begin
        #(RESET_LENGTH / 2);
        test_mode = mode;
      end
    join
    note($sformatf("resets: %s", what));
  endtask

  // Register bank, core, clk_rx and clk_tx domains out of reset in test mode with scan_en low
  // Knot writes are left out because the table write timing is specified only with clk_cfg at half
  // the clk_core rate. In test mode clk_cfg equals clk_core.
  task automatic test_mode_resets();
    int errors_before = errors;
    bit [15:0] knot_address = pcp_model_pkg::curve_address(random(pcp_model_pkg::CURVES), random(model.segments), 1);
    bit [15:0] spare_address = pcp_model_pkg::sram_address(pcp_model_pkg::BANK_GAIN_EVEN, 300);
    bit [31:0] data;

    // Enter test mode within a chip reset
    scan_en = 0;
    test_mode_reset(1, "test mode entered within a chip reset, scan_en low");

    // Access the register bank
    host_read(pcp_model_pkg::ADDR_ID, data);
    if (errors != errors_before) begin
      fail("test mode: the register bank does not answer after rst_n rises");
      return;
    end
    host_write(pcp_model_pkg::ADDR_WHITE, {16'd0, 8'(random(256)), 8'(random(256))});
    host_write(pcp_model_pkg::ADDR_IRQ_ENABLE, 32'h1F);
    host_read(pcp_model_pkg::ADDR_WHITE, data);
    host_read(pcp_model_pkg::ADDR_IRQ_ENABLE, data);
    host_read(knot_address, data);

    // Reach the core through the host bridge
    host_write(spare_address, random_word());
    host_read(spare_address, data);

    // Pass a frame through the clk_rx, core and clk_tx domains
    set_geometry(126, 4);
    run_frame(make_frame(63, 4, 20, 72), 1);

    // Check that rst_n still clears the registers in test mode
    test_mode_reset(1, "chip reset within test mode");
    host_read(pcp_model_pkg::ADDR_WHITE, data);
    host_read(pcp_model_pkg::ADDR_IRQ_ENABLE, data);
    host_read(pcp_model_pkg::ADDR_GEOMETRY, data);

    // Return to functional mode within a chip reset
    test_mode_reset(0, "functional mode entered within a chip reset");
    host_read(pcp_model_pkg::ADDR_ID, data);
    note($sformatf("resets: test mode reset hand-over %s", pick(errors == errors_before, "passed", "failed")));
  endtask

  // ---------------------------------------------------------------- host interface
  task automatic test_register_map();
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    bit [15:0] rw_registers[5] = '{pcp_model_pkg::ADDR_CTRL, pcp_model_pkg::ADDR_GEOMETRY, pcp_model_pkg::ADDR_WHITE, pcp_model_pkg::ADDR_PEAK_BUDGET, pcp_model_pkg::ADDR_IRQ_ENABLE};
    bit [15:0] unmapped[7] = '{16'h0034, 16'h0FFC, pcp_model_pkg::curve_address(0, model.segments, 0), pcp_model_pkg::curve_address(6, 31, 1), 16'h1700,
                               16'h4000 + 16'(pcp_model_pkg::BANKS * 16'h800), 16'hFFFC};
    int words[7] = '{0, 1, 255, 509, 510, 511, -1};

    note("host: reset values");
    foreach (rw_registers[i])
      host_read(rw_registers[i], data);
    host_read(pcp_model_pkg::ADDR_ID, data);
    host_read(pcp_model_pkg::ADDR_PEAK_GAIN, data);
    check_read(pcp_model_pkg::ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after reset");
    check_read(pcp_model_pkg::ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 0, "FRAME_COUNT after reset");
    check_read(pcp_model_pkg::ADDR_DROP_COUNT, 32'hFFFF_FFFF, 0, "DROP_COUNT after reset");
    check_read(pcp_model_pkg::ADDR_PERF_PAIRS, 32'hFFFF_FFFF, 0, "PERF_PAIRS after reset");
    check_read(pcp_model_pkg::ADDR_PERF_BUSY, 32'hFFFF_FFFF, 0, "PERF_BUSY after reset");
    check_read(pcp_model_pkg::ADDR_STATUS, 32'h1F, 32'h05, "STATUS after reset (locked, window open, no standby, no frame)");
    for (int i = 0; i < model.segments; i += 5)
      for (int curve = 0; curve < pcp_model_pkg::CURVES; curve++)
        host_read(pcp_model_pkg::curve_address(curve, i, i % 2), data);

    note("host: registers with byte strobes, bready and rready held high");
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    for (int n = 0; n < 20; n++) begin
      bit [15:0] address = rw_registers[random(5)];
      host_write(address, random_word(), 4'(random(16)));
      host_read(address, data);
    end
    foreach (rw_registers[i])
      for (int lane = 0; lane < 4; lane++) begin
        host_write(rw_registers[i], random_word(), 4'(1 << lane));
        host_read(rw_registers[i], data);
      end
    host_write(pcp_model_pkg::ADDR_GEOMETRY, 32'h0438_0780);

    note("host: every knot written BS first, then X, and read back");
    for (int curve = 0; curve < pcp_model_pkg::CURVES; curve++)
      for (int i = 0; i < model.segments; i++) begin
        host_write(pcp_model_pkg::curve_address(curve, i, 1), random_word());
        host_write(pcp_model_pkg::curve_address(curve, i, 0), random_word());
      end
    for (int curve = 0; curve < pcp_model_pkg::CURVES; curve++)
      for (int i = 0; i < model.segments; i++) begin
        host_read(pcp_model_pkg::curve_address(curve, i, 1), data);
        host_read(pcp_model_pkg::curve_address(curve, i, 0), data);
      end

    note("host: curve knots with byte strobes and field masks");
    bready_mode = READY_RANDOM;
    rready_mode = READY_RANDOM;
    for (int curve = 0; curve < pcp_model_pkg::CURVES; curve++)
      for (int i = 0; i < model.segments; i++) begin
        host_write(pcp_model_pkg::curve_address(curve, i, 0), random_word(), 4'(random(16)));
        host_write(pcp_model_pkg::curve_address(curve, i, 1), random_word(), 4'(random(16)));
      end
    for (int curve = 0; curve < pcp_model_pkg::CURVES; curve++)
      for (int i = 0; i < model.segments; i++) begin
        host_read(pcp_model_pkg::curve_address(curve, i, 0), data);
        host_read(pcp_model_pkg::curve_address(curve, i, 1), data);
      end

    note("host: unmapped addresses answer SLVERR");
    foreach (unmapped[i]) begin
      host_write(unmapped[i], random_word());
      host_read(unmapped[i], data);
    end

    note("host: every SRAM bank with byte strobes");
    for (int bank = 0; bank < pcp_model_pkg::BANKS; bank++)
      foreach (words[i]) begin
        int word = words[i] < 0 ? 100 + bank : words[i];
        host_write(pcp_model_pkg::sram_address(bank, word), random_word());
        host_write(pcp_model_pkg::sram_address(bank, word), random_word(), 4'(random(16)));
        host_read(pcp_model_pkg::sram_address(bank, word), data);
      end
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;

    note("host: write and read issued in the same cycle");
    for (int n = 0; n < 4; n++) begin
      bit [15:0] address = n < 2 ? pcp_model_pkg::ADDR_PEAK_BUDGET : pcp_model_pkg::sram_address(pcp_model_pkg::BANK_GAIN_ODD, 77);
      bit [15:0] other = n % 2 == 0 ? address : pcp_model_pkg::ADDR_WHITE;
      bit [31:0] value = random_word();
      bit [31:0] read_data;
      bit [31:0] expected;
      bit [1:0] write_response;
      bit write_done;
      bit read_done;
      void'(model.read(other, expected));
      if (other == address)
        expected = value;
      fork
        axi_write(address, value, 4'hF, write_response, write_done);
        axi_read(other, read_data, response, read_done);
      join
      void'(model.write(address, value, 4'hF));
      if (write_response != 0 || response != 0 || read_data != expected)
        fail($sformatf("AW and AR together on %h and %h: read %h, expected %h (write first)", address, other, read_data,
                       expected));
    end

    note("host: PERF_PAIRS write clears both counters");
    host_write(pcp_model_pkg::ADDR_PERF_PAIRS, 32'hFFFF_FFFF);
    check_read(pcp_model_pkg::ADDR_PERF_PAIRS, 32'hFFFF_FFFF, 0, "PERF_PAIRS after clear");
    check_read(pcp_model_pkg::ADDR_PERF_BUSY, 32'hFFFF_FFFF, 0, "PERF_BUSY after clear");
  endtask

  // Stress sums over whole frames, each forwarding distance with and without bubbles
  task automatic test_stress();
    realtime periods[5] = '{nominal_rx_period, 24.6, 36.7, 49.3, 30.0};
    bit [1:0] response;
    note("host: stress sums against the model, 128 x 4");
    configure(128, 4, CURVES_GAMMA, 1);
    clear_stress(0, 2);
    foreach (periods[n]) begin
      frame_record f;
      rx_period = periods[n];
      tx_ready_mode = n == 4 ? READY_RANDOM : READY_HIGH;
      note($sformatf("host: frame with clk_rx %0.3f ns%s", rx_period, pick(n == 4, ", tx_ready random", "")));
      f = make_frame(64, 4, 24, 80);
      run_frame(f, 1);
      check_stress(0, 2);
    end
    rx_period = nominal_rx_period;
    tx_ready_mode = READY_HIGH;

    note("host: stress sums saturate");
    for (int bank = 0; bank < 4; bank++)
      aging_write(bank, 1, 32'hFFFF_FF00 + 32'(random(256)), response);
    run_frame(make_frame(64, 4, 24, 80), 1);
    check_stress(0, 2);
  endtask

  // Aging window: sweep one access across the cycle the window opens
  task automatic test_aging_window();
    int first_read_okay = -1;
    int last_read_error = -1;
    int first_write_okay = -1;
    int last_write_error = -1;
    bit [1:0] response;
    bit [31:0] data;
    note("host: aging window sweep, 128 x 2 frames");
    set_geometry(128, 2);
    write_tables(128, 2, 0);
    for (int k = 0; k < 56; k++) begin
      int offset = k / 2;
      int bank = k % 4;
      bit is_write = k % 2 == 1;
      frame_record f = make_frame(64, 2, 24, 80);
      f.must_complete = 1;
      queue_frame(f);
      wait (driver_busy);
      wait (!driver_busy);
      #(random_time(2.0 * core_period));
      repeat (offset)
        @(posedge clk_cfg);
      if (is_write) begin
        aging_write(bank, 1, 0, response);
        if (response == 0) begin
          if (first_write_okay < 0)
            first_write_okay = offset;
        end else begin
          last_write_error = offset;
        end
      end else begin
        aging_read(bank, 1, data, response);
        if (response == 0) begin
          if (first_read_okay < 0)
            first_read_okay = offset;
          aging_write(bank, 1, 0, response);
          if (response != 0)
            fail("clear right after a successful read: SLVERR");
        end else begin
          last_read_error = offset;
        end
      end
      #(300.0 * core_period);
      aging_read(bank, 1, data, response);
      if (response != 0)
        fail("stress read in vertical blanking: SLVERR");
      if (k % 8 == 0)
        note($sformatf("host: window sweep %0d clk_cfg cycles after the last pair: %s", offset,
                       pick(is_write, "write", "read")));
    end
    note($sformatf("host: aging window: last SLVERR read at %0d, first OKAY read at %0d, last SLVERR write at %0d, first OKAY write at %0d clk_cfg cycles",
                   last_read_error, first_read_okay, last_write_error, first_write_okay));
    if (last_read_error < 0 || first_read_okay < 0 || last_write_error < 0 || first_write_okay < 0)
      fail("aging window sweep did not cross the window opening");

    note("host: aging access in active video answers SLVERR");
    begin
      frame_record f = make_frame(64, 2, 24, 80);
      queue_frame(f);
      wait (driver_busy && driver_line == 1 && driver_pair == 10);
      aging_write(2, 0, 32'h1234_5678, response);
      if (response != 2)
        fail("aging write in active video not refused");
      aging_read(2, 0, data, response);
      if (response != 2)
        fail("aging read in active video not refused");
      wait_idle(300.0 * core_period);
      check_stress(0, 2);
    end
  endtask

  // Standby while AXI transfers are open
  task automatic test_standby_axi();
    bit [31:0] data;
    bit [31:0] value;
    bit [1:0] response;
    bit completed;
    realtime stopped = 500.0;

    note("host: standby with AW valid and W late");
    value = random_word();
    hold_write_data = 1;
    fork
      begin
        axi_write(pcp_model_pkg::ADDR_PEAK_BUDGET, value, 4'hF, response, completed);
        if (!completed || response != 0)
          fail("write with W late across standby");
      end
      begin
        wait (cfg_awvalid);
        repeat (3)
          @(posedge clk_cfg);
        standby_cycle(stopped, 0, 0);
        repeat (2)
          @(posedge clk_cfg);
        hold_write_data = 0;
      end
    join
    void'(model.write(pcp_model_pkg::ADDR_PEAK_BUDGET, value, 4'hF));
    host_read(pcp_model_pkg::ADDR_PEAK_BUDGET, data);

    note("host: standby with a write response waiting on bready");
    value = random_word();
    bready_mode = READY_LOW;
    fork
      begin
        axi_write(pcp_model_pkg::ADDR_PEAK_BUDGET, value, 4'hF, response, completed);
        if (!completed || response != 0)
          fail("write with bready low across standby");
      end
      begin
        wait (cfg_bvalid);
        @(posedge clk_cfg);
        standby_cycle(stopped, 0, 0);
        repeat (3)
          @(posedge clk_cfg);
        bready_mode = READY_HIGH;
      end
    join
    void'(model.write(pcp_model_pkg::ADDR_PEAK_BUDGET, value, 4'hF));
    host_read(pcp_model_pkg::ADDR_PEAK_BUDGET, data);

    note("host: standby with read data waiting on rready");
    rready_mode = READY_LOW;
    fork
      begin
        axi_read(pcp_model_pkg::ADDR_PEAK_BUDGET, data, response, completed);
        if (!completed || response != 0 || data != model.peak_budget)
          fail("read with rready low across standby");
      end
      begin
        wait (cfg_rvalid);
        @(posedge clk_cfg);
        standby_cycle(stopped, 0, 0);
        repeat (3)
          @(posedge clk_cfg);
        rready_mode = READY_HIGH;
      end
    join

    // Write the SRAM word read below, since the memories have no reset
    host_write(pcp_model_pkg::sram_address(pcp_model_pkg::BANK_OFFSET_ODD, 300), 32'h6D2B_91C4);

    for (int n = 0; n < 4; n++) begin
      bit [15:0] address = n % 2 == 0 ? pcp_model_pkg::ADDR_PEAK_BUDGET : pcp_model_pkg::sram_address(pcp_model_pkg::BANK_OFFSET_ODD, 300);
      bit [31:0] expected;
      void'(model.read(address, expected));
      note($sformatf("host: standby requested at the clk_cfg edge of ARVALID (%s)", pick(n % 2 == 0, "register", "SRAM")));
      fork
        begin
          axi_read(address, data, response, completed);
          if (!completed || response != 0 || data != expected)
            fail($sformatf("read with ARVALID at the standby request: %h response %0d, expected %h", data, response, expected));
        end
        begin
          cfg_drive_point();
          standby_cycle(stopped + random_time(200.0), 0, 0);
        end
      join
    end

    note("host: standby requested at the clk_cfg edge of AWVALID and WVALID");
    for (int n = 0; n < 2; n++) begin
      bit [15:0] address = n == 0 ? pcp_model_pkg::ADDR_WHITE : pcp_model_pkg::sram_address(pcp_model_pkg::BANK_GAIN_ODD, 301);
      value = random_word();
      fork
        begin
          axi_write(address, value, 4'hF, response, completed);
          if (!completed || response != 0)
            fail("write with AWVALID at the standby request");
        end
        begin
          cfg_drive_point();
          standby_cycle(stopped, 0, 0);
        end
      join
      void'(model.write(address, value, 4'hF));
      host_read(address, data);
    end
    if (write_handshakes != response_handshakes || read_handshakes != read_data_handshakes)
      fail($sformatf("handshake counts: AW %0d, B %0d, AR %0d, R %0d", write_handshakes, response_handshakes,
                     read_handshakes, read_data_handshakes));
    note({"host: ", standby_summary()});
  endtask

  task automatic test_host();
    bit [31:0] data;
    bit [31:0] kept;
    bit [1:0] response;
    bit completed;

    note("host: aging bank read in the first cycle after reset");
    axi_read(pcp_model_pkg::sram_address(pcp_model_pkg::BANK_AGING_W, 3), data, response, completed);
    if (!completed || response != 0)
      fail($sformatf("aging read right after reset: response %0d", response));
    read_segments();
    kept = random_word();
    aging_write(pcp_model_pkg::BANK_AGING_W, 3, kept, response);
    pulse_reset(RESET_LENGTH);
    aging_read(pcp_model_pkg::BANK_AGING_W, 3, data, response);
    if (response != 0 || data != kept)
      fail($sformatf("aging word across reset: %h response %0d, expected %h", data, response, kept));

    test_register_map();
    test_stress();
    test_aging_window();
    test_standby_axi();
    check_lost_frames($realtime);
  endtask

  // ---------------------------------------------------------------- frames
  task automatic lock_loss_at(int line, int pair, bit backpressure);
    frame_record f = make_frame(64, 6, 20, 80);
    f.must_complete = 0;
    queue_frame(f);
    wait (driver_busy && driver_line == line && driver_pair == pair);
    if (backpressure) begin
      tx_ready_mode = READY_LOW;
      repeat (40)
        @(posedge clk_tx);
    end
    lock_loss(4 + random(3));
    #(random_time(100.0));
    tx_ready_mode = READY_HIGH;
    wait_idle(100.0 * core_period);
    run_frame(make_frame(64, 6, 20, 80), 1);
  endtask

  // Lock glitches of one and two samples, then a drop of the filter's minimum length
  task automatic lock_glitches();
    frame_record f;
    disruption_t window;
    bit [31:0] before_frames;
    bit [31:0] before_drops;
    bit [31:0] data;

    note("frames: lock glitches of 1 and 2 core cycles in blanking and in active video are filtered out");
    read_counter(pcp_model_pkg::ADDR_DROP_COUNT, before_drops);
    f = make_frame(64, 6, 20, 80);
    f.must_complete = 1;
    queue_frame(f);
    wait (driver_busy);
    #(20.0 * rx_period);
    lock_glitch(1);
    #(20.0 * rx_period);
    lock_glitch(2);
    wait (driver_busy && driver_line == 1 && driver_pair == 30);
    lock_glitch(1);
    wait (driver_busy && driver_line == 3 && driver_pair == 10);
    lock_glitch(2);

    // Leave one high sample between the glitches, which the filter must hold through
    wait (driver_busy && driver_line == 4 && driver_pair == 50);
    lock_glitch(1);
    lock_glitch(2);
    wait_idle(0);
    wait_frame_after(f.t_begin, 50000.0, "lock glitches of 1 and 2 core cycles");
    if (f.matched != 2)
      fail("frame with lock glitches of 1 and 2 core cycles did not come out whole");
    check_irq(5'b00001, 5'b11110, "lock glitches of 1 and 2 core cycles");
    read_counter(pcp_model_pkg::ADDR_DROP_COUNT, data);
    if (data != before_drops)
      fail($sformatf("DROP_COUNT grew by %0d over lock glitches of 1 and 2 core cycles", data - before_drops));

    note("frames: lock dropped for 4 core cycles in active video abandons the frame");
    read_counter(pcp_model_pkg::ADDR_FRAME_COUNT, before_frames);
    read_counter(pcp_model_pkg::ADDR_DROP_COUNT, before_drops);
    f = make_frame(64, 6, 20, 80);
    f.completes_in_model = 0;
    f.must_complete = 0;
    queue_frame(f);
    wait (driver_busy && driver_line == 2 && driver_pair == 40);
    window.t_start = $realtime;
    lock_drop(4);
    abandon_reference = $realtime + 6.0 * core_period;
    window.t_end = $realtime + 20.0 * core_period;
    disruptions.push_back(window);
    wait_idle(300.0 * core_period);
    check_irq(5'b10000, 5'b00001, "lock dropped for 4 core cycles");
    read_counter(pcp_model_pkg::ADDR_FRAME_COUNT, data);
    if (data != before_frames)
      fail($sformatf("FRAME_COUNT grew by %0d over a frame with the lock dropped for 4 core cycles", data - before_frames));
    read_counter(pcp_model_pkg::ADDR_DROP_COUNT, data);
    if (data - before_drops != 1)
      fail($sformatf("DROP_COUNT grew by %0d over a frame with the lock dropped for 4 core cycles", data - before_drops));
    run_frame(make_frame(64, 6, 20, 80), 1);
  endtask

  task automatic test_frames();
    frame_record f;
    frame_record g;
    bit [31:0] before_frames;
    bit [31:0] before_drops;
    bit [31:0] data;

    note("frames: configure 128 x 6, extreme tables");
    configure(128, 6, CURVES_GAMMA, 1);
    host_write(pcp_model_pkg::ADDR_IRQ_ENABLE, 32'h1F);

    note("frames: tx_ready held high for whole lines");
    run_frame(make_frame(64, 6, 20, 80), 1);
    run_frame(make_frame(64, 6, 20, 80), 1);
    if (!cfg_irq)
      fail("cfg_irq low with FRAME_DONE set and enabled");
    check_irq(5'b00001, 5'b11110, "two good frames");
    repeat (4)
      @(posedge clk_cfg);
    if (cfg_irq)
      fail("cfg_irq high after IRQ_STATUS was cleared");

    note("frames: tx_ready toggling at random, clk_rx 30 ns");
    rx_period = 30.0;
    tx_ready_mode = READY_RANDOM;
    run_frame(make_frame(64, 6, 20, 80), 1);
    run_frame(make_frame(64, 6, 20, 80), 1);
    tx_ready_mode = READY_HIGH;
    rx_period = nominal_rx_period;

    note("frames: minimum blanking (hblank 16, vblank 64)");
    f = make_frame(64, 6, 20, 80);
    f.must_complete = 1;
    queue_frame(f);
    g = make_frame(64, 6, 16, 64);
    g.must_complete = 1;
    queue_frame(g);
    wait_idle(0);
    wait_frame_after(g.t_begin, 50000.0, "a frame at minimum blanking");
    check_irq(5'b00001, 5'b11110, "minimum blanking");

    note("frames: hblank 15 on line 3 is flagged and dropped");
    read_counter(pcp_model_pkg::ADDR_DROP_COUNT, before_drops);
    f = make_frame(64, 6, 16, 80);
    f.hblank[3] = 15;
    f.completes_in_model = 0;
    run_frame(f, 0);
    if (f.matched == 2)
      fail("frame with hblank 15 came out");
    check_irq(5'b01000, 5'b00110, "hblank one below the minimum");
    run_frame(make_frame(64, 6, 20, 80), 1);

    note("frames: vblank 63 is flagged and dropped, vblank 64 next is kept");
    f = make_frame(64, 6, 20, 80);
    f.must_complete = 1;
    queue_frame(f);
    g = make_frame(64, 6, 20, 63);
    g.completes_in_model = 0;
    g.must_complete = 0;
    queue_frame(g);
    f = make_frame(64, 6, 20, 64);
    f.must_complete = 1;
    queue_frame(f);
    wait_idle(0);
    wait_frame_after(f.t_begin, 50000.0, "vblank 64 after a dropped frame");
    if (g.matched == 2)
      fail("frame with vblank 63 came out");
    check_irq(5'b01000, 5'b00110, "vblank one below the minimum");

    note("frames: line without HS is flagged and dropped");
    f = make_frame(64, 6, 20, 80);
    f.missing_hsync_line = 2;
    f.completes_in_model = 0;
    run_frame(f, 0);
    if (f.matched == 2)
      fail("frame with a line without HS came out");
    check_irq(5'b01000, 5'b00110, "missing HS");
    run_frame(make_frame(64, 6, 20, 80), 1);
    read_counter(pcp_model_pkg::ADDR_DROP_COUNT, data);
    // Count only the two frames abandoned in flight; a frame whose first entry is refused never starts.
    if (data - before_drops != 2)
      fail($sformatf("DROP_COUNT grew by %0d over two abandoned frames", data - before_drops));

    note("frames: geometry errors");
    f = make_frame(64, 6, 20, 80);
    f.line_pairs[2] = 63;
    f.completes_in_model = 0;
    run_frame(f, 0);
    check_irq(5'b00100, 5'b01000, "short line");
    run_frame(make_frame(64, 6, 20, 80), 1);
    f = make_frame(64, 6, 20, 80);
    f.pairs.push_back({30'(random(1 << 30)), 30'(random(1 << 30))});
    f.line_pairs[3] = 65;
    f.completes_in_model = 0;
    run_frame(f, 0);
    check_irq(5'b00100, 5'b01000, "long line");
    run_frame(make_frame(64, 6, 20, 80), 1);
    f = make_frame(64, 5, 20, 80);
    f.completes_in_model = 0;
    f.must_complete = 0;
    queue_frame(f);
    g = make_frame(64, 6, 20, 80);
    g.must_complete = 0;
    queue_frame(g);
    wait_idle(300.0 * core_period);
    check_irq(5'b00100, 5'b01000, "too few lines");
    run_frame(make_frame(64, 6, 20, 80), 1);
    if (f.matched == 2)
      fail("frame with too few lines came out");
    read_counter(pcp_model_pkg::ADDR_FRAME_COUNT, before_frames);
    read_counter(pcp_model_pkg::ADDR_DROP_COUNT, before_drops);
    f = make_frame(64, 7, 20, 80);
    run_frame(f, 1);
    check_irq(5'b00101, 5'b01000, "one line too many (frame kept, line dropped, GEOMETRY)");
    run_frame(make_frame(64, 6, 20, 80), 1);
    read_counter(pcp_model_pkg::ADDR_FRAME_COUNT, data);
    if (data - before_frames != 2)
      fail($sformatf("FRAME_COUNT grew by %0d over two complete frames", data - before_frames));
    read_counter(pcp_model_pkg::ADDR_DROP_COUNT, data);
    if (data != before_drops)
      fail($sformatf("DROP_COUNT grew by %0d over a frame with an extra line", data - before_drops));

    note("frames: WIDTH 0 admits no line, so the frame is abandoned for geometry");
    host_write(pcp_model_pkg::ADDR_IRQ_STATUS, 32'h1F);
    read_counter(pcp_model_pkg::ADDR_DROP_COUNT, before_drops);
    host_write(pcp_model_pkg::ADDR_GEOMETRY, {4'd0, 12'd6, 4'd0, 12'd0});
    f = make_frame(64, 6, 20, 80);
    f.completes_in_model = 0;
    run_frame(f, 0);
    if (f.matched != 0)
      fail("frame came out with WIDTH 0");
    check_irq(5'b00100, 5'b00001, "WIDTH 0");
    // Report DROP_COUNT without judging it, since an out-of-range GEOMETRY has no stated count.
    read_counter(pcp_model_pkg::ADDR_DROP_COUNT, data);
    note($sformatf("WIDTH 0: DROP_COUNT grew by %0d", data - before_drops));
    set_geometry(128, 6);
    run_frame(make_frame(64, 6, 20, 80), 1);

    note("frames: curves rewritten in vertical blanking");
    write_curves(CURVES_RANDOM);
    run_frame(make_frame(64, 6, 20, 80), 1);
    write_curve(4, CURVES_GAMMA);
    write_curve(1, CURVES_GAMMA);
    run_frame(make_frame(64, 6, 20, 80), 1);
    write_curves(CURVES_GAMMA);
    host_write(pcp_model_pkg::ADDR_WHITE, {16'd0, 8'(random(256)), 8'(random(256))});
    run_frame(make_frame(64, 6, 20, 80), 1);

    note("frames: demura and aging gains rewritten late in the vertical blanking");
    write_tables_in_blanking(128, 6);

    note("frames: one linear segment per curve over the whole range");
    write_curves(CURVES_LINEAR);
    run_frame(make_frame(64, 6, 20, 80), 1);
    run_frame(make_frame(64, 6, 20, 80), 1);

    note("frames: 2 x 1080, the full height at the narrowest width");
    write_tables(2, 1080, 0);
    set_geometry(2, 1080);
    run_frame(make_frame(1, 1080, 16, 80), 1);
    check_irq(5'b00001, 5'b11110, "2 x 1080");
    set_geometry(128, 6);
    write_curves(CURVES_GAMMA);
    run_frame(make_frame(64, 6, 20, 80), 1);

    note("frames: peak limiter over several frames");
    host_write(pcp_model_pkg::ADDR_PEAK_BUDGET, 32'(frames[frames.size() - 1].load / 2));
    host_write(pcp_model_pkg::ADDR_CTRL, 32'h11);
    for (int n = 0; n < 6; n++) begin
      if (n == 3)
        host_write(pcp_model_pkg::ADDR_CTRL, 32'h01);
      if (n == 4)
        host_write(pcp_model_pkg::ADDR_CTRL, 32'h31);
      if (n == 5)
        host_write(pcp_model_pkg::ADDR_PEAK_BUDGET, 32'hFFFF_FFFF);
      run_frame(make_frame(64, 6, 20, 80), 1);
      #(200.0 * core_period);
      check_peak_gain($sformatf("peak frame %0d", n));
    end

    // Use one colour for the whole frame, so that every pair moves the frame load the same way.
    note("frames: peak gain from a uniform frame at half its own load");
    host_write(pcp_model_pkg::ADDR_CTRL, 0);
    f = make_frame(64, 6, 20, 80);
    foreach (f.pairs[i])
      f.pairs[i] = {2{10'd300, 10'd280, 10'd320}};
    run_frame(f, 1);
    #(200.0 * core_period);
    check_peak_gain("uniform frame, PEAK_EN 0");
    host_write(pcp_model_pkg::ADDR_PEAK_BUDGET, 32'(f.load / 2));
    host_write(pcp_model_pkg::ADDR_CTRL, 32'h01);
    g = make_frame(64, 6, 20, 80);
    g.pairs = f.pairs;
    run_frame(g, 1);
    #(200.0 * core_period);
    check_peak_gain("uniform frame at half its load");

    note("frames: abandoned frame keeps the peak gain");
    host_write(pcp_model_pkg::ADDR_PEAK_BUDGET, 32'(frames[frames.size() - 1].load / 3));
    host_write(pcp_model_pkg::ADDR_CTRL, 32'h21);
    run_frame(make_frame(64, 6, 20, 80), 1);
    #(200.0 * core_period);
    check_peak_gain("before the abandoned frame");
    f = make_frame(64, 6, 20, 80);
    f.line_pairs[4] = 60;
    f.completes_in_model = 0;
    run_frame(f, 0);
    check_peak_gain("after a frame abandoned for geometry");
    f = make_frame(64, 6, 20, 80);
    f.completes_in_model = 0;
    f.must_complete = 0;
    queue_frame(f);
    wait (driver_busy && driver_line == 3 && driver_pair == 30);
    lock_loss(5);
    wait_idle(300.0 * core_period);
    check_peak_gain("after a frame abandoned for lock loss");
    run_frame(make_frame(64, 6, 20, 80), 1);
    #(200.0 * core_period);
    check_peak_gain("after the next complete frame");
    run_frame(make_frame(64, 6, 20, 80), 1);
    #(200.0 * core_period);
    check_peak_gain("one frame later");
    host_write(pcp_model_pkg::ADDR_CTRL, 0);
    run_frame(make_frame(64, 6, 20, 80), 1);
    #(200.0 * core_period);
    check_peak_gain("PEAK_EN 0");

    note("frames: clk_tx stopped near the end of a frame, stall eats the vertical blanking");
    for (int n = 0; n < 2; n++) begin
      frame_record h;
      disruption_t window;
      f = make_frame(64, 6, 20, 80);
      f.must_complete = 1;
      queue_frame(f);
      g = make_frame(64, 6, 20, 80);
      g.must_complete = 0;
      queue_frame(g);
      h = make_frame(64, 6, 20, 80);
      h.must_complete = 1;
      queue_frame(h);
      wait (driver_busy && driver_line == 5 && driver_pair == 52 + 4 * n);
      window.t_start = $realtime;
      tx_run = 0;
      #(250.0 * core_period);
      tx_run = 1;
      abandon_reference = $realtime;
      window.t_end = $realtime;
      disruptions.push_back(window);
      wait_idle(0);
      wait_frame_after(h.t_begin, 50000.0, "a clk_tx stall at the end of a frame");
      if (f.matched != 2)
        fail("frame stalled at its end by clk_tx did not come out whole");
    end

    note("frames: offered pair held while clk_tx is stopped, frame abandoned");
    f = make_frame(64, 6, 20, 80);
    f.must_complete = 0;
    queue_frame(f);
    wait (driver_busy && driver_line == 2 && driver_pair == 5);
    tx_ready_mode = READY_LOW;
    repeat (3)
      @(posedge clk_tx);
    stop_tx(600.0 * core_period);
    tx_ready_mode = READY_HIGH;
    wait_idle(100.0 * core_period);
    run_frame(make_frame(64, 6, 20, 80), 1);
    f = make_frame(64, 6, 20, 80);
    f.must_complete = 0;
    queue_frame(f);
    wait (driver_busy && driver_line == 4 && driver_pair == 50);
    stop_tx(600.0 * core_period);
    wait_idle(100.0 * core_period);
    run_frame(make_frame(64, 6, 20, 80), 1);
    check_irq(5'b00010, 5'b00000, "clk_tx stops in active video");

    lock_glitches();

    note("frames: lock loss with the input FIFO partly full");
    lock_loss_at(0, 20, 1);
    lock_loss_at(3, 50, 1);
    note("frames: flush after lock loss with pointers wrapped");
    for (int n = 0; n < 6; n++)
      lock_loss_at(random(6), random(64), 0);
    check_irq(5'b10000, 5'b00000, "lock loss");
    check_lost_frames($realtime);
  endtask

  // ---------------------------------------------------------------- incomplete
  // Frame with one-cycle syncs: VS once in its vertical blanking, HS once in each horizontal blanking
  function automatic frame_record sync_frame(int pairs_per_line, int lines, int vblank);
    frame_record f = make_frame(pairs_per_line, lines, 16, vblank);
    f.vs_cycles = 1;
    f.hs_cycles = 1;
    return f;
  endfunction

  // Check how far a counter moved
  task automatic check_counter_step(bit [15:0] address, bit [31:0] start, int step, string name, string what);
    bit [31:0] data;
    read_counter(address, data);
    if (data - start != step)
      fail($sformatf("%s: %s grew by %0d, expected %0d", what, name, data - start, step));
  endtask

  // Check the two whole frames that follow an abandoned one, and the interrupt bits
  task automatic check_whole_pair(frame_record first, frame_record second, bit [31:0] frames_before, int whole,
                                  bit [4:0] must_be_set, bit [4:0] must_be_clear, string what);
    if (first.matched != 2)
      fail($sformatf("%s: the first whole frame after the abandoned one did not come out whole", what));
    else if (second.matched != 2)
      fail($sformatf("%s: the second whole frame did not come out whole", what));
    else
      note($sformatf("incomplete: %s: frames %0d and %0d came out whole", what, first.id, second.id));
    check_irq(must_be_set, must_be_clear, what);
    check_counter_step(pcp_model_pkg::ADDR_FRAME_COUNT, frames_before, whole, "FRAME_COUNT", what);
  endtask

  // Frame one line short, 300 cycles of vertical blanking, then two whole frames. The short frame is
  // abandoned for geometry when the next one starts, and the next one is taken (interface page, Input
  // video), so a frame gap counted from the abandonment must not hold it until the input FIFO overflows.
  task automatic short_frame_then_whole(int width, int lines, string what);
    frame_record short_frame = sync_frame(width / 2, lines - 1, 80);
    frame_record first = sync_frame(width / 2, lines, 300);
    frame_record second = sync_frame(width / 2, lines, 80);
    bit [31:0] frames_before;
    note($sformatf("incomplete: %s: %0d lines of %0d pairs, 300 cycles of vertical blanking, two frames of %0d lines",
                   what, lines - 1, width / 2, lines));
    host_write(pcp_model_pkg::ADDR_IRQ_STATUS, 32'h1F);
    read_counter(pcp_model_pkg::ADDR_FRAME_COUNT, frames_before);
    short_frame.completes_in_model = 0;
    short_frame.must_complete = 0;
    first.must_complete = 1;
    second.must_complete = 1;
    queue_frame(short_frame);
    queue_frame(first);
    queue_frame(second);
    wait_idle(0);
    wait_frame_after(second.t_begin, 4.0 * frame_time(width / 2, lines, 16, 80) + 20000.0,
                     $sformatf("%s: the second whole frame", what));
    if (short_frame.matched == 2)
      fail($sformatf("%s: the frame one line short came out as complete", what));
    check_whole_pair(first, second, frames_before, 2, 5'b00101, 5'b11010, what);
  endtask

  // Stop clk_rx in active video with the lock held, so that the frame stays incomplete, then send two
  // whole frames. The cut frame is abandoned for geometry and the first whole frame after the restart
  // is sent (interface page, Stops of clk_rx and clk_tx).
  task automatic rx_stop_then_whole(int width, int lines, bit at_line_end);
    frame_record cut = sync_frame(width / 2, lines, 80);
    frame_record first;
    frame_record second;
    int stop_line = 1 + random(lines - 2);
    int stop_pair = at_line_end ? width / 2 - 1 : random(width / 2 - 1);
    realtime stopped = 100.0 * core_period + random_time(300.0 * core_period);
    string what = $sformatf("clk_rx stopped at line %0d pair %0d", stop_line, stop_pair);
    bit [31:0] frames_before;
    disruption_t window;
    host_write(pcp_model_pkg::ADDR_IRQ_STATUS, 32'h1F);
    read_counter(pcp_model_pkg::ADDR_FRAME_COUNT, frames_before);
    cut.completes_in_model = 0;
    cut.must_complete = 0;
    queue_frame(cut);
    wait (driver_busy && driver_line == stop_line && driver_pair == stop_pair);

    // Stop the clock with a pair on the pins, which is taken at the first edge after the restart
    note($sformatf("incomplete: %s for %0.1f ns, rx_lock high, rest of the frame not sent", what, stopped));
    window.t_start = $realtime;
    rx_run = 0;
    driver_abort = 1;
    #(stopped);
    rx_run = 1;
    wait (!driver_busy);
    driver_abort = 0;
    window.t_end = $realtime;
    disruptions.push_back(window);

    first = sync_frame(width / 2, lines, 80);
    second = sync_frame(width / 2, lines, 80);
    first.must_complete = 1;
    second.must_complete = 1;
    queue_frame(first);
    queue_frame(second);
    wait_idle(0);
    wait_frame_after(second.t_begin, 4.0 * frame_time(width / 2, lines, 16, 80) + 20000.0,
                     $sformatf("%s: the second whole frame", what));
    if (cut.matched == 2)
      fail($sformatf("%s: the cut frame came out as complete", what));
    check_whole_pair(first, second, frames_before, 2, 5'b00101, 5'b11010, what);
  endtask

  task automatic test_incomplete();
    note("incomplete: configure 32 x 6, clk_rx 74.25 MHz, clk_tx 80 MHz, tx_ready high");
    configure(32, 6, CURVES_GAMMA, 0);
    run_frame(sync_frame(16, 6, 80), 1);
    short_frame_then_whole(32, 6, "one line short at 32 x 6");
    short_frame_then_whole(32, 6, "one line short at 32 x 6, again");

    note("incomplete: configure 1920 x 4");
    write_tables(1920, 4, 0);
    set_geometry(1920, 4);
    short_frame_then_whole(1920, 4, "one line short at 1920 x 4");

    note("incomplete: clk_rx stopped in active video at 32 x 6");
    set_geometry(32, 6);
    rx_stop_then_whole(32, 6, 1);
    rx_stop_then_whole(32, 6, 0);
    check_lost_frames($realtime);
  endtask

  // ---------------------------------------------------------------- receiver
  // Release the held driver so that the VS of its next frame is sampled at the given rising edge of
  // clk_rx from now, and return at that edge. The driver starts a frame at the drive point after the
  // first edge past the release, and its VS falls one cycle into the frame, or in its first cycle
  // when the vertical blanking is shorter than six cycles.
  task automatic release_for_vs(frame_record f, int vs_edge);
    int lead = f.vblank < 6 ? 2 : 3;
    repeat (vs_edge - lead)
      @(posedge clk_rx);
    @(negedge clk_rx);
    driver_hold = 0;
    repeat (lead)
      @(posedge clk_rx);
  endtask

  // A whole frame, thousands of cycles of blanking, a reset of the receive side, then two whole
  // frames whose first has its VS soon after the receiver leaves reset and its first pair soon after
  // that VS. The first is taken because its VS comes at least three clk_rx cycles after rx_hold falls
  // (interface page, Input video), however short the time since the reset.
  task automatic receiver_reset_case(int width, int lines, bit standby, int settle_cycles, int vs_edge,
                                     int vs_to_pair, string what);
    frame_record first = sync_frame(width / 2, lines, vs_to_pair + 1 >= 6 ? vs_to_pair + 1 : vs_to_pair);
    frame_record second = sync_frame(width / 2, lines, 80);
    int idle_cycles = 2000 + random(2000);
    int low_cycles = 4 + random(17);
    bit [31:0] frames_before;
    bit [31:0] drops_before;
    realtime hold_fall;
    realtime vs_time;
    disruption_t window;
    host_write(pcp_model_pkg::ADDR_IRQ_STATUS, 32'h1F);
    read_counter(pcp_model_pkg::ADDR_FRAME_COUNT, frames_before);
    read_counter(pcp_model_pkg::ADDR_DROP_COUNT, drops_before);
    run_frame(sync_frame(width / 2, lines, 80), 1);
    driver_hold = 1;
    first.must_complete = 1;
    second.must_complete = 1;
    queue_frame(first);
    queue_frame(second);
    #(idle_cycles * rx_period);

    // Reset the receive side. rx_hold falls at the seventh clk_core edge after rx_lock rises, and at
    // the eighth after stby_req falls (interface page, Resets and Standby).
    window.t_start = $realtime;
    if (standby) begin
      note($sformatf("receiver: %s: standby after %0d cycles of blanking", what, idle_cycles));
      fork
        begin
          @(standby_exit);
          repeat (8)
            @(posedge clk_core);
          hold_fall = $realtime;
        end
        standby_cycle(20.0 * core_period + random_time(200.0 * core_period), 0, 0);
      join
    end else begin
      note($sformatf("receiver: %s: rx_lock low for %0d clk_core cycles after %0d cycles of blanking", what,
                     low_cycles, idle_cycles));
      lock_drop(low_cycles);
      repeat (7)
        @(posedge clk_core);
      hold_fall = $realtime;
    end
    window.t_end = $realtime;
    disruptions.push_back(window);

    // Send VS at the planned edge
    repeat (settle_cycles)
      @(posedge clk_core);
    release_for_vs(first, vs_edge);
    vs_time = $realtime;
    if (rx_vs !== 1'b1)
      fail($sformatf("%s: rx_vs low at the edge planned for it", what));
    if (vs_time - hold_fall < 3.0 * rx_period)
      fail($sformatf("%s: VS only %0.1f ns after rx_hold falls", what, vs_time - hold_fall));
    note($sformatf("receiver: %s: VS %0.1f clk_rx cycles after rx_hold falls, first pair %0d cycles after VS",
                   what, (vs_time - hold_fall) / rx_period, vs_to_pair));
    wait_idle(0);
    wait_frame_after(second.t_begin, 4.0 * frame_time(width / 2, lines, 16, 80) + 20000.0,
                     $sformatf("%s: the second whole frame", what));
    if (first.matched != 2)
      fail($sformatf("%s: the first frame after the receiver left reset did not come out whole", what));
    else if (second.matched != 2)
      fail($sformatf("%s: the second frame after the receiver left reset did not come out whole", what));
    else
      note($sformatf("receiver: %s: frames %0d and %0d came out whole", what, first.id, second.id));
    check_irq(standby ? 5'b00001 : 5'b10001, standby ? 5'b11110 : 5'b01110, what);
    check_counter_step(pcp_model_pkg::ADDR_FRAME_COUNT, frames_before, 3, "FRAME_COUNT", what);
    check_counter_step(pcp_model_pkg::ADDR_DROP_COUNT, drops_before, 0, "DROP_COUNT", what);
  endtask

  task automatic test_receiver();
    note("receiver: configure 32 x 4");
    configure(32, 4, CURVES_GAMMA, 0);
    receiver_reset_case(32, 4, 0, 22, 3, 10 + random(26), "lock lost at 32 x 4");
    receiver_reset_case(32, 4, 0, 22, 3, 10 + random(26), "lock lost again at 32 x 4");
    receiver_reset_case(32, 4, 1, 22, 3, 10 + random(26), "standby at 32 x 4");

    // Send VS three clk_rx cycles after the receiver leaves reset, which it does at the second clk_rx
    // edge after rx_hold falls
    note("receiver: configure 1920 x 4");
    write_tables(1920, 4, 0);
    set_geometry(1920, 4);
    receiver_reset_case(1920, 4, 0, 0, 5, 3 + random(18), "lock lost at 1920 x 4");
    receiver_reset_case(1920, 4, 1, 0, 5, 3 + random(18), "standby at 1920 x 4");
    check_lost_frames($realtime);
  endtask

  // ---------------------------------------------------------------- banks
  // Delay from a rising edge of clk_core to a random point at least DRIVE_DELAY away from either edge
  function automatic realtime off_edge_delay();
    return DRIVE_DELAY + random_time(core_period / 2.0 - 2.0 * DRIVE_DELAY) + (random(2) == 1 ? core_period / 2.0 : 0.0);
  endfunction

  // Assert rst_n between clk_core edges while the banks are busy. Each bank's selects may change only
  // at a rising edge of clk_core, so that an access that a reset meets is made whole or not made
  // (interface page, Resets). The select assertions of the demura fetch and the stress accumulator
  // watch that in every test; this one puts resets where the banks are accessed, and each word
  // written across a reset must read back as it was or as written.
  task automatic test_banks();
    realtime frame_period = frame_time(63, 4, 20, 72);
    bit [31:0] id_value;

    note("banks: configure 126 x 4, frames back to back");
    configure(126, 4, CURVES_GAMMA, 0);
    id_value = 32'h5043_0100 + 32'(model.segments);
    auto_pairs = 63;
    auto_lines = 4;
    auto_hblank = 20;
    auto_vblank = 72;
    auto_frames = 1;
    wait_frame_after(0, 4.0 * frame_period + 10000.0, "the start");

    // Reset in active video, where the stress banks are written nearly every core cycle
    for (int n = 0; n < 8; n++) begin
      int line = 1 + random(3);
      int pair = 20 + random(40);
      wait (driver_busy && driver_line == line && driver_pair == pair);
      @(posedge clk_core);
      reset_event($sformatf("reset in active video, line %0d pair %0d", line, pair), off_edge_delay(),
                  pcp_model_pkg::ADDR_ID, id_value, id_value);
    end
    auto_frames = 0;
    wait_idle(800.0 * core_period);

    // Sweep the reset across host writes to banks 4 to 8, after which each word reads as it was or as
    // written
    for (int k = 0; k < 16; k++) begin
      int bank = pcp_model_pkg::BANK_AGING_GAIN + k % 5;
      int word = 300 + k;
      bit [15:0] address = pcp_model_pkg::sram_address(bank, word);
      bit [31:0] old_value = random_word();
      bit [31:0] new_value = random_word();
      bit [31:0] data;
      bit [1:0] response;
      bit completed;
      host_write(address, old_value);
      fork
        begin
          bit [1:0] write_response;
          bit write_done;
          axi_write(address, new_value, 4'hF, write_response, write_done);
        end
        begin
          wait (cfg_awvalid);
          @(posedge clk_cfg);
          repeat (k)
            @(posedge clk_core);
          #(off_edge_delay());
          pulse_reset(RESET_LENGTH);
        end
      join
      axi_read(address, data, response, completed);
      if (!completed || response != 0 || (data != old_value && data != new_value))
        fail($sformatf("bank %0d word %0d after a reset %0d core cycles into its write: %h response %0d, expected %h or %h",
                       bank, word, k, data, response, old_value, new_value));
      note($sformatf("banks: reset %0d core cycles into a write to bank %0d word %0d, word read back %s", k, bank, word,
                     pick(data == new_value, "as written", "as it was")));
      host_write(address, new_value);
    end
    reprogram_after_reset();
    run_frame(make_frame(63, 4, 20, 72), 1);

    check_lost_frames($realtime);
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    realtime period_value;
    int watchdog_us = 4000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_value))
      core_period = period_value;
    if ($value$plusargs("rx_ns=%f", period_value))
      rx_period = period_value;
    if ($value$plusargs("tx_ns=%f", period_value))
      tx_period = period_value;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    nominal_rx_period = rx_period;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20);
    void'(random(2));
    model = new(0);
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_rx %0.3f ns, clk_tx %0.3f ns", test_name, seed,
                   core_period, rx_period, tx_period));

    // Watchdog
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s not finished after %0d us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Reset; the resets test starts from an unknown state instead
    if (test_name != "resets") begin
      rst_n = 0;
      #(RESET_LENGTH + random_time(20.0));
      rst_n = 1;
      last_reset_release = $realtime;
      monitor_enable = 1;
    end else begin
      rst_n = 1;
      fork
        repeat (20) begin
          rx_cycle();
          rx_de = 1'(random(2));
          rx_vs = 1'(random(2));
          rx_pixel0 = 30'(random(1 << 30));
        end
      join_none
    end

    // Size the model from ID, except where the first access after reset is under test
    if (test_name != "resets" && test_name != "host")
      read_segments();

    case (test_name)
      "workload": test_workload();
      "restart": test_restart();
      "resets": test_resets();
      "host": test_host();
      "frames": test_frames();
      "incomplete": test_incomplete();
      "receiver": test_receiver();
      "banks": test_banks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("test %s finished after %0d core cycles with %0d failures", test_name, core_cycles, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
