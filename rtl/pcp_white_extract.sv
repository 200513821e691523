// White extraction and gamut compression

module pcp_white_extract (
  input  logic        clk,
  input  logic [47:0] s4_lin0,
  input  logic [47:0] s4_lin1,
  input  logic [7:0]  white_gain,
  input  logic [7:0]  chroma_gain,
  output logic [63:0] s7_pix0,
  output logic [63:0] s7_pix1
);

  logic [1:0][47:0] linear;
  logic [1:0][63:0] result;

  assign linear[0] = s4_lin0;
  assign linear[1] = s4_lin1;
  assign s7_pix0 = result[0];
  assign s7_pix1 = result[1];

  // With b = CHROMA_GAIN + 1 the chroma step is ((L + 1) * b + ~W * b) >> 8 modulo 2^24, which
  // equals (L - W) * b >> 8. (L + 1) * b is reduced in stage 5 and added in stage 6 beside the
  // white, so stage 7 holds a 9-row tree and one add.
  for (genvar p = 0; p < 2; p++) begin : g_pixel
    pcp_white_pixel u_pixel (
      .clk         (clk),
      .s4_linear   (linear[p]),
      .white_gain  (white_gain),
      .chroma_gain (chroma_gain),
      .s7_pixel    (result[p])
    );
  end

endmodule
