// Reset synchronizer
module pcp_reset_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic test_mode,
  input  logic rst_n_raw,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Hand the reset to scan in test mode
  // A kit cell is used so that case analysis can be set on its select pin.
  sky130_fd_sc_hd__mux2_1 u_test_mux (
    .A0 (stage2),
    .A1 (rst_n_raw),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
