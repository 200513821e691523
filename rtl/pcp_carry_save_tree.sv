// Carry-save adder tree

module pcp_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]        rows,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0] reduced
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFTOVER = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFTOVER;

  if (ROWS <= OUTPUT_ROWS) begin : g_done
    for (genvar r = 0; r < OUTPUT_ROWS; r++) begin : g_out
      if (r < ROWS) begin : g_row
        assign reduced[r] = rows[r];
      end else begin : g_zero
        assign reduced[r] = '0;
      end
    end
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Compress each group of three rows to two
    // Full adders are placed as kit cells, since mapped from gates each one costs five or more cells.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] sum;
      logic [WIDTH-1:0] carry;

      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        sky130_fd_sc_hd__fa_1 u_adder (
          .A    (rows[3*g][bit_index]),
          .B    (rows[3*g+1][bit_index]),
          .CIN  (rows[3*g+2][bit_index]),
          .SUM  (sum[bit_index]),
          .COUT (carry[bit_index])
        );
      end

      assign next_rows[2*g] = sum;
      assign next_rows[2*g+1] = {carry[WIDTH-2:0], 1'b0};
    end

    // Pass the remaining rows down
    for (genvar r = 0; r < LEFTOVER; r++) begin : g_pass
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    pcp_carry_save_tree #(
      .ROWS(NEXT_ROWS),
      .WIDTH(WIDTH),
      .OUTPUT_ROWS(OUTPUT_ROWS)
    ) u_next (
      .rows(next_rows),
      .reduced(reduced)
    );
  end

endmodule
