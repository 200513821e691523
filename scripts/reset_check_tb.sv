// Reset check testbench
`timescale 1ns / 1ps

module reset_check_tb #(
  parameter int RUN_CYCLES = 400
);

  // Clock halves in ns
  localparam real CORE_HIGH = 6.060;
  localparam real CORE_LOW = 6.061;
  localparam real RX_HALF = 6.734;
  localparam real TX_HALF = 6.25;

  // Reset timing
  // rst_n is held low for its minimum of 50 ns, which also covers the 4 core cycles (48.5 ns) that a
  // receiver reset by rx_lock needs. The core and configuration outputs are sampled from 6 core edges
  // after release: 2 until clk_cfg starts and 2 clk_cfg edges until the configuration domain leaves
  // reset. The transmitter outputs are sampled from 2 clk_tx edges after release.
  localparam real RESET_LENGTH = 50.0;
  localparam int FLOATING_CYCLES = 16;
  localparam int CORE_SETTLE_EDGES = 6;
  localparam int TX_SETTLE_EDGES = 2;
  localparam int READ_AFTER_CYCLES = 40;
  localparam int HANDSHAKE_LIMIT = 64;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [31:0] ID_VALUE = 32'h5043_0108;
  localparam int OUTPUTS = 15;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_tx = 1'b0;
  logic rst_n = 1'b1;
  logic rx_lock = 1'b0;
  logic [15:0] cfg_araddr = 16'd0;
  logic cfg_arvalid = 1'b0;

  wire        stby_ack;
  wire [7:0]  scan_out;
  wire        clk_cfg;
  wire        cfg_awready;
  wire        cfg_wready;
  wire [1:0]  cfg_bresp;
  wire        cfg_bvalid;
  wire        cfg_arready;
  wire [31:0] cfg_rdata;
  wire [1:0]  cfg_rresp;
  wire        cfg_rvalid;
  wire        cfg_irq;
  wire [39:0] tx_pixel0;
  wire [39:0] tx_pixel1;
  wire        tx_valid;
  wire        tx_sof;
  wire        tx_eol;

  bit core_checking = 1'b0;
  bit tx_checking = 1'b0;
  int core_samples = 0;
  int tx_samples = 0;
  int unknown_samples [OUTPUTS];
  string output_names [OUTPUTS];
  int failures = 0;

  // Hold every input idle
  baselard_pcp dut (
    .clk_rx      (clk_rx),
    .rx_pixel0   (30'd0),
    .rx_pixel1   (30'd0),
    .rx_de       (1'b0),
    .rx_hs       (1'b0),
    .rx_vs       (1'b0),
    .rx_lock     (rx_lock),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .stby_req    (1'b0),
    .stby_ack    (stby_ack),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .clk_cfg     (clk_cfg),
    .cfg_awaddr  (16'd0),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b1),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b1),
    .cfg_irq     (cfg_irq),
    .clk_tx      (clk_tx),
    .tx_pixel0   (tx_pixel0),
    .tx_pixel1   (tx_pixel1),
    .tx_valid    (tx_valid),
    .tx_sof      (tx_sof),
    .tx_eol      (tx_eol),
    .tx_ready    (1'b1)
  );

  // Run the input clocks
  initial begin
    forever begin
      #CORE_LOW clk_core = 1'b1;
      #CORE_HIGH clk_core = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #RX_HALF clk_rx = ~clk_rx;
  end

  initial begin
    #2.9;
    forever #TX_HALF clk_tx = ~clk_tx;
  end

  // Record one output sample
  task automatic check_output(input int index, input logic [63:0] value);
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0) begin
        $display("reset check: %s first unknown at %0.3f ns, value %0h", output_names[index], $realtime, value);
      end
      unknown_samples[index]++;
    end
  endtask

  // Count unknown control outputs
  function automatic int unknown_now();
    return $isunknown(stby_ack) + $isunknown(scan_out) + $isunknown(clk_cfg) + $isunknown(cfg_awready)
           + $isunknown(cfg_wready) + $isunknown(cfg_bresp) + $isunknown(cfg_bvalid) + $isunknown(cfg_arready)
           + $isunknown(cfg_rdata) + $isunknown(cfg_rresp) + $isunknown(cfg_rvalid) + $isunknown(cfg_irq)
           + $isunknown(tx_valid) + $isunknown(tx_sof) + $isunknown(tx_eol);
  endfunction

  // Sample core and configuration outputs
  // Every sample is taken on a falling clock edge, half a cycle away from the flops' updates.
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_samples++;
      check_output(0, stby_ack);
      check_output(1, scan_out);
      check_output(2, clk_cfg);
      check_output(3, cfg_awready);
      check_output(4, cfg_wready);
      check_output(5, cfg_bresp);
      check_output(6, cfg_bvalid);
      check_output(7, cfg_arready);
      check_output(8, cfg_rdata);
      check_output(9, cfg_rresp);
      check_output(10, cfg_rvalid);
      check_output(11, cfg_irq);
    end
  end

  // Sample the transmitter outputs
  always @(negedge clk_tx) begin
    if (tx_checking) begin
      tx_samples++;
      check_output(12, tx_valid);
      check_output(13, tx_sof);
      check_output(14, tx_eol);
    end
  end

  // Read the ID register once
  // Inputs change on the falling edge of clk_cfg, the middle of the master's 12 ns budget.
  task automatic read_id();
    int cycles;
    bit taken;

    // Offer the address until cfg_arready
    $display("reset check: reading ID at 0x%04h", ID_ADDRESS);
    @(negedge clk_cfg);
    cfg_araddr = ID_ADDRESS;
    cfg_arvalid = 1'b1;
    cycles = 0;
    while (cfg_arready !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
      @(negedge clk_cfg);
      cycles++;
    end
    taken = (cfg_arready === 1'b1);
    @(negedge clk_cfg);
    cfg_arvalid = 1'b0;
    cfg_araddr = 16'd0;

    // Wait for one response beat
    if (!taken) begin
      $display("reset check: cfg_arready not high within %0d clk_cfg cycles (%b)", HANDSHAKE_LIMIT, cfg_arready);
      failures++;
    end else begin
      cycles++;
      $display("reset check: address taken after %0d clk_cfg cycles", cycles);
      while (cfg_rvalid !== 1'b1 && cycles < 2 * HANDSHAKE_LIMIT) begin
        @(negedge clk_cfg);
        cycles++;
      end
      if (cfg_rvalid !== 1'b1) begin
        $display("reset check: cfg_rvalid not high within %0d clk_cfg cycles (%b)", 2 * HANDSHAKE_LIMIT, cfg_rvalid);
        failures++;
      end else begin
        $display("reset check: response after %0d clk_cfg cycles, rresp %b, rdata 0x%08h", cycles, cfg_rresp, cfg_rdata);
        if ($isunknown(cfg_rresp) || $isunknown(cfg_rdata)) begin
          $display("reset check: read response or data unknown");
          failures++;
        end else if (cfg_rresp !== 2'b00 || cfg_rdata !== ID_VALUE) begin
          $display("reset check: expected OKAY and 0x%08h", ID_VALUE);
          failures++;
        end
        @(negedge clk_cfg);
        if (cfg_rvalid !== 1'b0) begin
          $display("reset check: cfg_rvalid still %b after the response was taken", cfg_rvalid);
          failures++;
        end
      end
    end
  endtask

  // Stop a hung run
  initial begin
    #((FLOATING_CYCLES + RUN_CYCLES + 100) * 12.121 + RESET_LENGTH);
    $display("reset check: simulation time limit reached");
    $display("reset check: FAIL");
    $finish;
  end

  initial begin
    // Name the outputs
    output_names[0] = "stby_ack";
    output_names[1] = "scan_out";
    output_names[2] = "clk_cfg";
    output_names[3] = "cfg_awready";
    output_names[4] = "cfg_wready";
    output_names[5] = "cfg_bresp";
    output_names[6] = "cfg_bvalid";
    output_names[7] = "cfg_arready";
    output_names[8] = "cfg_rdata";
    output_names[9] = "cfg_rresp";
    output_names[10] = "cfg_rvalid";
    output_names[11] = "cfg_irq";
    output_names[12] = "tx_valid";
    output_names[13] = "tx_sof";
    output_names[14] = "tx_eol";
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_samples[index] = 0;
    end
    $display("reset check: control outputs checked: stby_ack scan_out clk_cfg cfg_awready cfg_wready cfg_bresp");
    $display("reset check:   cfg_bvalid cfg_arready cfg_rdata cfg_rresp cfg_rvalid cfg_irq tx_valid tx_sof tx_eol");
    $display("reset check: not checked: tx_pixel0 tx_pixel1 (pixel data without reset, qualified by tx_valid)");

    // Run the unknown state
    repeat (FLOATING_CYCLES) @(posedge clk_core);
    #3.7;
    $display("reset check: %0d of %0d control outputs unknown before reset at %0.3f ns", unknown_now(), OUTPUTS,
             $realtime);

    // Assert both resets
    rst_n = 1'b0;
    $display("reset check: rst_n and rx_lock low at %0.3f ns for %0.1f ns", $realtime, RESET_LENGTH);
    #RESET_LENGTH;
    $display("reset check: %0d of %0d control outputs unknown at the end of reset", unknown_now(), OUTPUTS);
    rst_n = 1'b1;
    rx_lock = 1'b1;
    $display("reset check: released at %0.3f ns", $realtime);

    // Start sampling after settling
    fork
      begin
        repeat (CORE_SETTLE_EDGES) @(posedge clk_core);
        core_checking = 1'b1;
        $display("reset check: sampling core and configuration outputs from %0.3f ns", $realtime);
      end
      begin
        repeat (TX_SETTLE_EDGES) @(posedge clk_tx);
        tx_checking = 1'b1;
        $display("reset check: sampling transmitter outputs from %0.3f ns", $realtime);
      end
    join

    // Read ID, then run on
    repeat (READ_AFTER_CYCLES) @(posedge clk_core);
    read_id();
    while (core_samples < RUN_CYCLES - CORE_SETTLE_EDGES) begin
      @(posedge clk_core);
      if (core_samples % 100 == 0) begin
        $display("reset check: %0d core samples at %0.3f ns", core_samples, $realtime);
      end
    end
    @(negedge clk_core);

    // Report each output
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset check: %s %0d unknown in %0d samples", output_names[index], unknown_samples[index],
               (index < 12) ? core_samples : tx_samples);
      if (unknown_samples[index] != 0) begin
        failures++;
      end
    end
    $display("reset check: tx_pixel0 %s and tx_pixel1 %s at the end, not checked",
             $isunknown(tx_pixel0) ? "unknown" : "known", $isunknown(tx_pixel1) ? "unknown" : "known");
    if (core_samples == 0 || tx_samples == 0) begin
      $display("reset check: no samples taken");
      failures++;
    end
    if (failures == 0) begin
      $display("reset check: PASS");
    end else begin
      $display("reset check: FAIL");
    end
    $finish;
  end

endmodule
