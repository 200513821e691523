// Output FIFO and transmitter registers
module pcp_output_fifo (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        wr_en,
  input  logic [81:0] wr_data,
  input  logic        wr_last,
  input  logic        flush,
  output logic [5:0]  free_count,
  output logic        flush_busy,

  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        tx_ready,
  output logic        tx_valid,
  output logic        tx_sof,
  output logic        tx_eol,
  output logic [39:0] tx_pixel0,
  output logic [39:0] tx_pixel1
);

  localparam int DEPTH = 32;
  localparam int PTR_BITS = 6;

  // Core side state
  logic [81:0]         storage [DEPTH];
  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic [PTR_BITS-1:0] rd_gray_core;
  logic [PTR_BITS-1:0] rd_bin_core;
  logic [PTR_BITS-1:0] used_next;
  logic                flush_req;
  logic                frame_open;
  logic [PTR_BITS-1:0] frame_start;
  logic [PTR_BITS-1:0] frame_written;
  logic                start_unread;
  logic [PTR_BITS-1:0] start_bin;
  logic [PTR_BITS-1:0] flush_bin;
  logic                ack_core;
  logic                flush_pending;

  // Transmit side state
  logic [PTR_BITS-1:0] wr_gray_tx;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_next;
  logic                req_tx;
  logic                flush_ack;
  logic                applying;
  logic                fifo_empty;
  logic [PTR_BITS-1:0] range_length;
  logic [PTR_BITS-1:0] range_offset;
  logic                in_range;
  logic                discard;
  logic                load;
  logic [81:0]         head;

  // Write the pair
  always_ff @(posedge clk_core) begin
    if (wr_en) begin
      storage[wr_bin[4:0]] <= wr_data;
    end
  end

  // Advance the write pointer
  always_comb begin
    wr_bin_next = wr_bin;
    if (wr_en) begin
      wr_bin_next = wr_bin + 6'd1;
    end
    wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
    end
  end

  // Bring the read pointer into the core clock
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_sync
    pcp_sync_bit #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_core[i])
    );
  end

  // Convert it to binary
  always_comb begin
    rd_bin_core[PTR_BITS-1] = rd_gray_core[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      rd_bin_core[i] = rd_bin_core[i+1] ^ rd_gray_core[i];
    end
  end

  // Count free entries after this cycle's write
  // The count lags the read side by one more cycle, which only delays a credit.
  assign used_next = wr_bin_next - rd_bin_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      free_count <= 6'd32;
    end else begin
      free_count <= 6'd32 - used_next;
    end
  end

  // Track where the frame being written starts
  // The count saturates at the depth: a frame that has written that many entries has its start
  // outside the FIFO, and its range then begins at the read pointer.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_open <= 1'b0;
      frame_start <= '0;
      frame_written <= '0;
    end else if (flush) begin
      frame_open <= 1'b0;
    end else if (wr_en) begin
      if (wr_data[80]) begin
        frame_start <= wr_bin;
        frame_written <= 6'd1;
      end else if (frame_written != 6'(DEPTH)) begin
        frame_written <= frame_written + 6'd1;
      end
      frame_open <= ~wr_last;
    end
  end

  // Find whether the frame's first entry is still unread
  // The synchronized read pointer lags the real one, so a range that starts there only covers
  // entries that the transmit side has not passed yet.
  assign start_unread = (frame_written != 6'(DEPTH)) && ((wr_bin - rd_bin_core) >= frame_written);

  // Publish the abandoned range with a toggle
  // start_bin and flush_bin stay fixed until the acknowledge returns, so the transmit
  // side may use them directly. Only the abandoned frame's entries lie in the range,
  // so complete frames ahead of it are still sent whole.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flush_req <= 1'b0;
      start_bin <= '0;
      flush_bin <= '0;
    end else if (flush && !flush_pending) begin
      flush_req <= ~flush_req;
      if (!frame_open) begin
        start_bin <= wr_bin_next;
      end else if (start_unread) begin
        start_bin <= frame_start;
      end else begin
        start_bin <= rd_bin_core;
      end
      flush_bin <= wr_bin_next;
    end
  end

  pcp_sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (flush_ack),
    .q     (ack_core)
  );

  assign flush_pending = flush_req ^ ack_core;
  assign flush_busy = flush | flush_pending;

  // Bring the write pointer and the flush request into the transmit clock
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_wr_sync
    pcp_sync_bit #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk_tx),
      .rst_n (rst_tx_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_tx[i])
    );
  end

  pcp_sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .d     (flush_req),
    .q     (req_tx)
  );

  // Skip the abandoned range, one entry per cycle
  // The discard also stops at the synchronized write pointer, which can trail the
  // flush request by a cycle when its synchronizers resolve later.
  assign applying = req_tx ^ flush_ack;
  assign fifo_empty = rd_gray == wr_gray_tx;
  assign range_length = flush_bin - start_bin;
  assign range_offset = rd_bin - start_bin;
  assign in_range = range_offset < range_length;
  assign discard = applying & in_range & ~fifo_empty;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      flush_ack <= 1'b0;
    end else if (applying && (range_length == '0 || rd_bin == flush_bin)) begin
      flush_ack <= ~flush_ack;
    end
  end

  // Load the output register when it is free or being taken
  // tx_ready drives the load enable directly, so a pair is never sent twice.
  assign load = (~tx_valid | tx_ready) & ~fifo_empty & ~(applying & in_range);

  // Advance the read pointer
  assign rd_bin_next = rd_bin + 6'd1;
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (load || discard) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
    end
  end

  // Offer the pair until it is taken
  assign head = storage[rd_bin[4:0]];

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      tx_valid <= 1'b0;
      tx_sof <= 1'b0;
      tx_eol <= 1'b0;
    end else if (load) begin
      tx_valid <= 1'b1;
      tx_sof <= head[80];
      tx_eol <= head[81];
    end else if (tx_ready) begin
      tx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (load) begin
      tx_pixel1 <= head[79:40];
      tx_pixel0 <= head[39:0];
    end
  end

  // Pointer and credit invariants
  a_write_has_credit: assert property (@(posedge clk_core) !wr_en || free_count != 6'd0);
  a_write_after_flush: assert property (@(posedge clk_core) !(wr_en && flush_pending));
  a_free_range: assert property (@(posedge clk_core) free_count <= 6'd32);
  a_wr_gray_step: assert property (@(posedge clk_core)
    ((wr_gray ^ wr_gray_next) & ((wr_gray ^ wr_gray_next) - 6'd1)) == '0);
  a_rd_gray_step: assert property (@(posedge clk_tx)
    !(load || discard) || ((rd_gray ^ rd_gray_next) & ((rd_gray ^ rd_gray_next) - 6'd1)) == '0);

endmodule
