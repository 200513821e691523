// Configuration clock divider
module pcp_clock_divider (
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_cfg
);

  logic div_q;

  // Toggle every core cycle
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      div_q <= 1'b0;
    end else begin
      div_q <= ~div_q;
    end
  end

  // Bypass the divider in test mode
  // The generated clock is defined on this cell's output, so it must stay a kit cell.
  sky130_fd_sc_hd__mux2_1 u_clock_mux (
    .A0 (div_q),
    .A1 (clk_core),
    .S  (test_mode),
    .X  (clk_cfg)
  );

endmodule
