// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 256,
  parameter int SCAN_FLOPS = 1
);

  localparam int FLUSH_CYCLES = 2 * MAX_LENGTH;
  localparam int CYCLES = FLUSH_CYCLES + MAX_LENGTH + 64;

  logic clk_test = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr = 32'h1;
  int length [CHAINS];

  // Hold the shift mode and every functional input quiet
  baselard_pcp dut (
    .clk_rx      (clk_test),
    .rx_pixel0   (30'd0),
    .rx_pixel1   (30'd0),
    .rx_de       (1'b0),
    .rx_hs       (1'b0),
    .rx_vs       (1'b0),
    .rx_lock     (1'b0),
    .clk_core    (clk_test),
    .rst_n       (1'b1),
    .stby_req    (1'b0),
    .stby_ack    (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .clk_cfg     (),
    .cfg_awaddr  (16'd0),
    .cfg_awvalid (1'b0),
    .cfg_awready (),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (),
    .cfg_bresp   (),
    .cfg_bvalid  (),
    .cfg_bready  (1'b0),
    .cfg_araddr  (16'd0),
    .cfg_arvalid (1'b0),
    .cfg_arready (),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .cfg_rvalid  (),
    .cfg_rready  (1'b0),
    .cfg_irq     (),
    .clk_tx      (clk_test),
    .tx_pixel0   (),
    .tx_pixel1   (),
    .tx_valid    (),
    .tx_sof      (),
    .tx_eol      (),
    .tx_ready    (1'b0)
  );

  // Run the test clock at 20 MHz
  always #25 clk_test = ~clk_test;

  // Find the one delay at which a chain's output repeats its input
  // Outputs before the delay are still unknown, and the random tail rules out every other delay.
  function automatic int chain_delay(int chain);
    for (int delay = 1; delay <= MAX_LENGTH; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < CYCLES && match; t++) begin
        match = (seen[t][chain] === sent[t - delay][chain]);
      end
      if (match) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    int total;
    int longest;
    int shortest;
    int failures;
    real spread;

    // Shift an alternating pattern through, then a random one
    $display("scan check: shifting %0d cycles, %0d alternating", CYCLES, FLUSH_CYCLES);
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk_test);
      seen[t] = scan_out;
      if (t < FLUSH_CYCLES) begin
        scan_in = (t % 2 == 0) ? '0 : '1;
      end else begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in = lfsr[CHAINS-1:0] ^ lfsr[CHAINS+7:8];
      end
      sent[t] = scan_in;
      if (t % 1000 == 0) begin
        $display("scan check: cycle %0d", t);
      end
    end

    // Measure each chain
    total = 0;
    longest = 0;
    shortest = MAX_LENGTH;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_delay(chain);
      if (length[chain] == 0) begin
        $display("scan check: chain %0d FAILED, scan_out[%0d] never repeats scan_in[%0d] within %0d cycles",
                 chain, chain, chain, MAX_LENGTH);
        failures++;
      end else begin
        $display("scan check: chain %0d shifts through %0d flops", chain, length[chain]);
      end
      total += length[chain];
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
    end

    // Judge the balance and the coverage
    spread = (longest > 0) ? 100.0 * (longest - shortest) / longest : 100.0;
    $display("scan check: chain balance %.2f%% (longest %0d, shortest %0d, limit 10%%)", spread, longest, shortest);
    if (spread > 10.0) begin
      $display("scan check: chains differ by more than 10%%");
      failures++;
    end
    if (total != SCAN_FLOPS) begin
      $display("scan check: chains hold %0d flops, the netlist has %0d scan flops", total, SCAN_FLOPS);
      failures++;
    end
    if (failures == 0) begin
      $display("scan check: PASS");
    end else begin
      $display("scan check: FAIL");
    end
    $finish;
  end

endmodule
