// White extraction and gamut compression

module pcp_white_extract (
  input  logic        clk,
  input  logic [47:0] s4_lin0,
  input  logic [47:0] s4_lin1,
  input  logic [7:0]  white_gain,
  input  logic [7:0]  chroma_gain,
  output logic [63:0] s6_pix0,
  output logic [63:0] s6_pix1
);

  logic [1:0][47:0] linear;
  logic [1:0][63:0] result;
  logic [8:0]       s5_chroma_factor;

  assign linear[0] = s4_lin0;
  assign linear[1] = s4_lin1;
  assign s6_pix0 = result[0];
  assign s6_pix1 = result[1];

  // Carry CHROMA_GAIN + 1 with the pair, so each pair sees one value of it
  always_ff @(posedge clk) begin
    s5_chroma_factor <= 9'(chroma_gain) + 9'd1;
  end

  // With b = CHROMA_GAIN + 1 the chroma step is ((L + 1) * b + ~W * b) >> 8 modulo 2^24, which
  // equals (L - W) * b >> 8. (L + 1) * b is formed in the first cycle beside the white, so the
  // second cycle holds a 9-row tree and one add.
  for (genvar p = 0; p < 2; p++) begin : g_pixel
    logic [2:0][15:0] colour;
    logic [2:0][15:0] candidate;
    logic             red_is_min;
    logic             green_below_blue;

    logic [15:0]      s5_white;
    logic [2:0][23:0] s5_scaled;
    logic [15:0]      s6_white;
    logic [2:0][15:0] s6_colour;

    assign colour[0] = linear[p][47:32];
    assign colour[1] = linear[p][31:16];
    assign colour[2] = linear[p][15:0];

    // Find the smallest colour
    assign red_is_min = colour[0] <= colour[1] && colour[0] <= colour[2];
    assign green_below_blue = colour[1] <= colour[2];

    // Multiply each colour by WHITE_GAIN + 1
    // The floor of a product with a non-negative gain keeps the order, so the smallest product
    // is the white of the smallest colour.
    for (genvar c = 0; c < 3; c++) begin : g_white
      logic [8:0][23:0] white_rows;
      logic [1:0][23:0] white_reduced;

      for (genvar j = 0; j < 8; j++) begin : g_white_rows
        assign white_rows[j] = white_gain[j] ? 24'(colour[c]) << j : '0;
      end
      assign white_rows[8] = 24'(colour[c]);

      pcp_carry_save_tree #(
        .ROWS(9),
        .WIDTH(24)
      ) u_white_tree (
        .rows(white_rows),
        .reduced(white_reduced)
      );

      assign candidate[c] = 16'((white_reduced[0] + white_reduced[1]) >> 8);
    end

    // Keep the white of the smallest colour
    always_ff @(posedge clk) begin
      if (red_is_min) begin
        s5_white <= candidate[0];
      end else if (green_below_blue) begin
        s5_white <= candidate[1];
      end else begin
        s5_white <= candidate[2];
      end
    end

    // Scale each colour plus one by CHROMA_GAIN + 1
    for (genvar c = 0; c < 3; c++) begin : g_scale
      logic [10:0][23:0] scale_rows;
      logic [1:0][23:0] scale_reduced;

      for (genvar j = 0; j < 8; j++) begin : g_scale_rows
        assign scale_rows[j] = chroma_gain[j] ? 24'(colour[c]) << j : '0;
      end
      assign scale_rows[8] = 24'(colour[c]);
      assign scale_rows[9] = 24'(chroma_gain);
      assign scale_rows[10] = 24'd1;

      pcp_carry_save_tree #(
        .ROWS(11),
        .WIDTH(24)
      ) u_scale_tree (
        .rows(scale_rows),
        .reduced(scale_reduced)
      );

      always_ff @(posedge clk) begin
        s5_scaled[c] <= scale_reduced[0] + scale_reduced[1];
      end
    end

    // Subtract the scaled white from each scaled colour
    // Bit 8 of the factor is set only when bits 7..0 are clear, so its row shares row 0.
    for (genvar c = 0; c < 3; c++) begin : g_chroma
      logic [23:0]      white_inverse;
      logic [8:0][23:0] chroma_rows;
      logic [1:0][23:0] chroma_reduced;

      assign white_inverse = ~24'(s5_white);

      assign chroma_rows[0] = s5_chroma_factor[0] ? white_inverse : s5_chroma_factor[8] ? white_inverse << 8 : '0;
      for (genvar j = 1; j < 8; j++) begin : g_chroma_rows
        assign chroma_rows[j] = s5_chroma_factor[j] ? white_inverse << j : '0;
      end
      assign chroma_rows[8] = s5_scaled[c];

      pcp_carry_save_tree #(
        .ROWS(9),
        .WIDTH(24)
      ) u_chroma_tree (
        .rows(chroma_rows),
        .reduced(chroma_reduced)
      );

      always_ff @(posedge clk) begin
        s6_colour[c] <= 16'((chroma_reduced[0] + chroma_reduced[1]) >> 8);
      end
    end

    // Delay the white to match
    always_ff @(posedge clk) begin
      s6_white <= s5_white;
    end

    // Pack R2, G2, B2, W
    assign result[p] = {s6_colour[0], s6_colour[1], s6_colour[2], s6_white};
  end

endmodule
