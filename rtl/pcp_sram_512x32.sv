// SRAM wrapper, 512 x 32

module pcp_sram_512x32 #(
  parameter int PORT1 = 1
) (
  input  logic        clk,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic        select1_n;
  logic [8:0]  macro_addr1;
  logic [31:0] macro_dout1;

  // Connect or tie off port 1
  if (PORT1 != 0) begin : g_port1
    assign select1_n = ~en1;
    assign macro_addr1 = addr1;
    assign dout1 = macro_dout1;
  end else begin : g_port1_off
    logic unused_port1;

    assign unused_port1 = en1 | (|addr1) | (|macro_dout1);
    assign select1_n = 1'b1;
    assign macro_addr1 = '0;
    assign dout1 = '0;
  end

  // Kit macro
  sky130_sram_2kbyte_1rw1r_32x512_8 u_mem (
    .clk0   (clk),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (select1_n),
    .addr1  (macro_addr1),
    .dout1  (macro_dout1)
  );

endmodule
