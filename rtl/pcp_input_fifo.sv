// Receiver front end and input FIFO
module pcp_input_fifo (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [29:0] rx_pixel0,
  input  logic [29:0] rx_pixel1,
  input  logic        rx_de,
  input  logic        rx_hs,
  input  logic        rx_vs,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rx_hold,
  input  logic        rd_en,
  output logic        rd_empty,
  output logic [62:0] rd_data,
  output logic        ovf_event
);

  localparam int DEPTH = 32;
  localparam int PTR_BITS = 6;
  localparam int MIN_HBLANK = 16;
  localparam int MIN_VBLANK = 64;

  // Receive side state
  logic [29:0]         pix0_q;
  logic [29:0]         pix1_q;
  logic                de_q;
  logic                hs_q;
  logic                vs_q;
  logic [6:0]          blank_count;
  logic                hs_seen;
  logic                vs_seen;
  logic                line_start;
  logic                blank_err;
  logic                pend_valid;
  logic                pend_sof;
  logic                pend_blank_err;
  logic [59:0]         pend_pixels;
  logic                dropping;
  logic                write_due;
  logic                write_full;
  logic                write;
  logic                ovf_toggle;
  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic [PTR_BITS-1:0] rd_gray_rx;
  logic [62:0]         storage [DEPTH];

  // Core side state
  logic [PTR_BITS-1:0] wr_gray_core;
  logic [PTR_BITS-1:0] wr_gray_seen;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_next;
  logic                ovf_sync;
  logic                ovf_last;

  // Register the receiver inputs
  always_ff @(posedge clk_rx) begin
    pix0_q <= rx_pixel0;
    pix1_q <= rx_pixel1;
  end

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      de_q <= 1'b0;
      hs_q <= 1'b0;
      vs_q <= 1'b0;
    end else begin
      de_q <= rx_de;
      hs_q <= rx_hs;
      vs_q <= rx_vs;
    end
  end

  // Count blanking cycles since the last pair
  // The count leaves reset full, so that the first frame after a reset of the receive side is judged
  // by rx_vs alone and not by the time since the reset.
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      blank_count <= 7'(MIN_VBLANK);
    end else if (de_q) begin
      blank_count <= 7'd0;
    end else if (blank_count != 7'(MIN_VBLANK)) begin
      blank_count <= blank_count + 7'd1;
    end
  end

  // Track HS and VS since the last pair
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      hs_seen <= 1'b0;
      vs_seen <= 1'b0;
    end else if (de_q) begin
      hs_seen <= 1'b0;
      vs_seen <= 1'b0;
    end else begin
      hs_seen <= hs_seen | hs_q;
      vs_seen <= vs_seen | vs_q;
    end
  end

  // Check the blanking ahead of a frame or a line
  assign line_start = blank_count != 7'd0;

  always_comb begin
    if (vs_seen) begin
      blank_err = blank_count < 7'(MIN_VBLANK);
    end else if (line_start) begin
      blank_err = (blank_count < 7'(MIN_HBLANK)) | ~hs_seen;
    end else begin
      blank_err = 1'b0;
    end
  end

  // Hold each pair one cycle to learn whether it ends its line
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= de_q;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (de_q) begin
      pend_sof <= vs_seen;
      pend_blank_err <= blank_err;
      pend_pixels <= {pix1_q, pix0_q};
    end
  end

  // Decide the write
  // A full FIFO drops the entry and everything up to the next frame start. Reset
  // also starts in the dropping state, so nothing is written before the first VS.
  assign write_due = pend_valid & (~dropping | pend_sof);
  assign write_full = wr_gray == {~rd_gray_rx[5:4], rd_gray_rx[3:0]};
  assign write = write_due & ~write_full;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      dropping <= 1'b1;
      ovf_toggle <= 1'b0;
    end else if (write_due & write_full) begin
      dropping <= 1'b1;
      ovf_toggle <= ~ovf_toggle;
    end else if (write) begin
      dropping <= 1'b0;
    end
  end

  // Write the entry
  always_ff @(posedge clk_rx) begin
    if (write) begin
      storage[wr_bin[4:0]] <= {pend_blank_err, ~de_q, pend_sof, pend_pixels};
    end
  end

  // Advance the write pointer
  assign wr_bin_next = wr_bin + 6'd1;
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
    end
  end

  // Bring the read pointer into the receive clock
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_sync
    pcp_sync_bit #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk_rx),
      .rst_n (rst_rx_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_rx[i])
    );
  end

  // Bring the write pointer into the core clock
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_wr_sync
    pcp_sync_bit #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_core[i])
    );
  end

  // Hide the write pointer while the receive side is held
  // rx_hold also resets the receive side, so the synchronizers hold zero well before
  // it falls; masking their output keeps the read side empty from the first held cycle.
  assign wr_gray_seen = rx_hold ? '0 : wr_gray_core;

  // Read the head entry
  assign rd_empty = rd_gray == wr_gray_seen;
  assign rd_data = storage[rd_bin[4:0]];

  // Advance the read pointer, cleared while held
  assign rd_bin_next = rd_bin + 6'd1;
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rx_hold) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
    end
  end

  // Turn the overflow toggle into a core pulse
  pcp_sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_ovf_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (ovf_toggle),
    .q     (ovf_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ovf_last <= 1'b0;
      ovf_event <= 1'b0;
    end else if (rx_hold) begin
      ovf_last <= 1'b0;
      ovf_event <= 1'b0;
    end else begin
      ovf_last <= ovf_sync;
      ovf_event <= ovf_sync ^ ovf_last;
    end
  end

  // Pointer invariants
  a_write_not_full: assert property (@(posedge clk_rx) !(write && write_full));
  a_read_not_empty: assert property (@(posedge clk_core) !(rd_en && rd_empty));
  a_wr_gray_step: assert property (@(posedge clk_rx)
    !write || ((wr_gray ^ wr_gray_next) & ((wr_gray ^ wr_gray_next) - 6'd1)) == '0);
  a_rd_gray_step: assert property (@(posedge clk_core)
    rx_hold || !rd_en || ((rd_gray ^ rd_gray_next) & ((rd_gray ^ rd_gray_next) - 6'd1)) == '0);

  // Held long enough for the receive side reset to cross
  a_hold_release: assert property (@(posedge clk_core)
    !($past(rx_hold) && !rx_hold) || (wr_gray_core == '0 && !ovf_sync));

endmodule
