// Throughput counters
module pcp_perf_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        pair_read,
  input  logic        fifo_held,
  output logic [31:0] perf_pairs,
  output logic [31:0] perf_busy
);

  // Count pairs taken into the pipeline and cycles with a pair waiting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_pairs <= '0;
      perf_busy  <= '0;
    end else if (clear) begin
      perf_pairs <= '0;
      perf_busy  <= '0;
    end else begin
      perf_pairs <= perf_pairs + 32'(pair_read);
      perf_busy  <= perf_busy + 32'(fifo_held);
    end
  end

endmodule
