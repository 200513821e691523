Baselard-PCP interface
======================

Baselard-PCP takes two RGB pixels per clk_rx cycle from the display receiver and returns two RGBW
pixels per clk_tx cycle to the transmitter. A host programs it over AXI4-Lite on the forwarded clock
clk_cfg. This page gives everything that can be seen at the ports and registers, so that you can
drive and check the block from outside. The arithmetic that turns an input pixel into an output pixel
is given in the specification, section Pixel arithmetic.

Ports
-----

All ports are on the south edge. The pin order, from west to east, is given in the pin-order table of
the flow (``flow/pin_order.csv``).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_rx
     - in
     - 1
     -
     - Receiver clock, 74.25 MHz at most. It can stop at any time.
   * - rx_pixel0, rx_pixel1
     - in
     - 30
     - clk_rx
     - Pixel at even x and at odd x, {R[29:20], G[19:10], B[9:0]}.
   * - rx_de, rx_hs, rx_vs
     - in
     - 1
     - clk_rx
     - Data enable, horizontal sync and vertical sync, active high.
   * - rx_lock
     - in
     - 1
     - none
     - Receiver lock. Asynchronous.
   * - clk_core
     - in
     - 1
     -
     - Core clock, 82.5 MHz. The chip's test clock in scan shift.
   * - rst_n
     - in
     - 1
     - none
     - Chip reset, active low. Asserts asynchronously.
   * - stby_req
     - in
     - 1
     - none
     - Standby request. Asynchronous.
   * - stby_ack
     - out
     - 1
     - clk_core
     - Standby acknowledge.
   * - test_mode
     - in
     - 1
     - static
     - 1 during scan test, 0 in functional operation.
   * - scan_en
     - in
     - 1
     - clk_core
     - Scan shift enable.
   * - scan_in, scan_out
     - in, out
     - 8
     - clk_core
     - Scan chain ends, eight chains.
   * - clk_cfg
     - out
     - 1
     -
     - clk_core divided by two, 41.25 MHz, for the AXI4-Lite master. Low while the core is in reset.
   * - cfg_aw*, cfg_w*, cfg_b*, cfg_ar*, cfg_r*
     - 
     - 
     - clk_cfg
     - AXI4-Lite slave, 16-bit address, 32-bit data, no PROT signals.
   * - cfg_irq
     - out
     - 1
     - clk_cfg
     - Interrupt, active high level.
   * - clk_tx
     - in
     - 1
     -
     - Transmitter clock, 80 MHz at most. It can stop at any time.
   * - tx_pixel0, tx_pixel1
     - out
     - 40
     - clk_tx
     - Pixel at even x and at odd x, {R[39:30], G[29:20], B[19:10], W[9:0]}.
   * - tx_valid, tx_sof, tx_eol
     - out
     - 1
     - clk_tx
     - Pair valid, first pair of a frame, last pair of a line.
   * - tx_ready
     - in
     - 1
     - clk_tx
     - The transmitter takes the pair at a rising edge of clk_tx with tx_valid and tx_ready high.

Every output is driven from a register. The port budgets are 6.0 ns for the input pixels against
clk_rx, 6.0 ns for the output pixels and 5.0 ns for tx_ready against clk_tx, and 12.0 ns each way for
AXI4-Lite and cfg_irq against clk_cfg, counted from the mean clock arrival at the port registers.

Input video
-----------

The block samples rx_pixel0, rx_pixel1, rx_de, rx_hs and rx_vs at every rising edge of clk_rx.

* A frame starts with the first pair that has rx_de high after a cycle with rx_vs high. After a reset
  of the receive side (by rst_n, a lock loss or standby), the first frame taken is the first whose
  rx_vs comes at least three clk_rx cycles after rx_hold (STATUS[4]) falls, whatever the time since
  the reset. The vertical blanking rule still counts from the last pair before the reset, and the
  receiver does not check it there: a frame that comes sooner can be lost with OVERFLOW. The
  sections Resets and Standby give when rx_hold falls.
* A line starts with the first pair that has rx_de high after rx_de was low. rx_de must stay high for
  the whole line. rx_hs must be high for at least one cycle between two lines of a frame.
* The horizontal blanking, the number of clk_rx cycles with rx_de low before a line's first pair, must
  be at least 16. The vertical blanking, the number of clk_rx cycles with rx_de low between the last
  pair of a frame and the first pair of the next, must be at least 64.
* A frame must have exactly HEIGHT lines of exactly WIDTH / 2 pairs (register GEOMETRY).

A frame that breaks any of these rules is abandoned. The block sets GEOMETRY or BLANKING in
IRQ_STATUS, drops the rest of the frame and starts again with the next frame. Faults of line length
or line count set GEOMETRY, and too short a blanking or a missing rx_hs sets BLANKING. Lines beyond
HEIGHT are the exception: the frame is already complete and is sent whole, and the extra lines are
dropped with GEOMETRY set. A frame whose first pair follows too short a vertical blanking sets
BLANKING and is dropped before it starts, so DROP_COUNT does not count it. A frame is also abandoned
when the input FIFO overflows (OVERFLOW), when the lock is lost (LOCK_LOST) and when the block enters
standby.

Output video
------------

Each pair of a frame that the block completes leaves on tx_pixel0 and tx_pixel1, in input order. The
first pair of a frame has tx_sof high and the last pair of each line has tx_eol high. tx_valid stays
high, with the pair stable, until the pair is taken. tx_ready can be held high, and the block then
sends one new pair per taken pair without repeating any. The block never waits on tx_ready to accept
input: when the transmitter stalls long enough for both FIFOs to fill, the frame is abandoned as an
overflow.

Every frame that the block completes is sent whole, even across a stop of clk_tx. After a frame is
abandoned, at most 4 of its pairs can still be sent (the pair waiting on the output and those taken
while the abandonment crosses into clk_tx), and the next pair sent carries tx_sof and opens the next
frame, which follows the same rules. The latency from the input FIFO read to the output FIFO write
is 13 core cycles.

Register map
------------

Addresses are byte addresses, and address bits [1:0] are ignored. Every register is 32 bits wide, and
its writable fields honour WSTRB. Bits that no field names read 0 and ignore writes. A response is
OKAY (0) or SLVERR (2). An access to an address that is not listed completes with SLVERR, a read
returns 0, and a write has no effect. A write to a read-only register completes with OKAY and has no
effect.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5043_0108
     - [31:16] 0x5043, [15:8] version 1, [7:0] SEGMENTS (8 as built)
   * - 0x0004
     - CTRL
     - RW
     - 0x0000_0000
     - [0] PEAK_EN, [5:4] PEAK_SHIFT
   * - 0x0008
     - GEOMETRY
     - RW
     - 0x0438_0780
     - [11:0] WIDTH (even, 2 to 1920), [27:16] HEIGHT (1 to 1080). Write it between frames. A frame
       whose first pair comes after the write's response uses it.
   * - 0x000C
     - WHITE
     - RW
     - 0x0000_FFFF
     - [7:0] WHITE_GAIN, [15:8] CHROMA_GAIN
   * - 0x0010
     - PEAK_BUDGET
     - RW
     - 0xFFFF_FFFF
     - [31:0] frame load above which the peak limiter lowers the gain
   * - 0x0014
     - PEAK_GAIN
     - RO
     - 0x0000_0100
     - [8:0] peak gain PG in force, 256 is unity
   * - 0x0018
     - STATUS
     - RO
     -
     - [0] lock, [1] standby acknowledged, [2] aging window open, [3] in frame (from the read of a
       frame's first pair until its last pair is read or the frame is abandoned), [4] receiver held
       (rx_hold)
   * - 0x001C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] FRAME_DONE, [1] OVERFLOW, [2] GEOMETRY, [3] BLANKING, [4] LOCK_LOST
   * - 0x0020
     - IRQ_ENABLE
     - RW
     - 0
     - [4:0], one bit for each IRQ_STATUS bit
   * - 0x0024
     - FRAME_COUNT
     - RO
     - 0
     - Frames completed, wraps
   * - 0x0028
     - DROP_COUNT
     - RO
     - 0
     - Frames abandoned after their first pair was read, wraps
   * - 0x002C
     - PERF_PAIRS
     - RO, write clears
     - 0
     - Pairs read from the input FIFO into the pipeline. A write clears PERF_PAIRS and PERF_BUSY
       whatever its WSTRB.
   * - 0x0030
     - PERF_BUSY
     - RO
     - 0
     - Core cycles in which the input FIFO held a pair
   * - 0x1000 + 0x100 n + 8 i
     - CURVE_X(n, i)
     - RW
     - 0
     - [15:0] X, the start of knot i of curve n ([9:0] for degamma curves)
   * - 0x1004 + 0x100 n + 8 i
     - CURVE_BS(n, i)
     - RW
     - 0
     - [15:0] BASE ([9:0] for regamma curves), [31:16] SLOPE of knot i of curve n
   * - 0x4000 + 0x800 b + 4 w
     - SRAM(b, w)
     - RW
     - none
     - Word w (0 to 511) of memory bank b

Curves n are 0, 1 and 2 for degamma R, G and B, and 3, 4, 5 and 6 for regamma R, G, B and W. Knot i
runs from 0 to SEGMENTS - 1. A knot address at or above SEGMENTS, or a curve above 6, is not mapped.

cfg_irq is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. An event and a write of 1 to the
same IRQ_STATUS bit in the same cycle leave the bit set.

Memory banks
------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bank
     - Content
     - Word
   * - 0 to 3
     - Stress sums R, G, B, W
     - 32-bit saturating sum of zone w (w = zone, 0 to 509)
   * - 4
     - Aging gains
     - Zone w: gain bytes R [7:0], G [15:8], B [23:16], W [31:24], 128 is unity
   * - 5, 6
     - Demura gains, even and odd grid rows
     - Grid point (gx, gy) at w = (gy / 2) x 31 + gx, bytes as bank 4, 128 is unity
   * - 7, 8
     - Demura offsets, even and odd grid rows
     - As banks 5 and 6, signed bytes

The memories have no reset, so you must write every word that a frame uses before the frame. A read
of a word that has not been written since power-up returns an undefined value. Words
that no frame uses (above 509 or 278) can be written and read like the others. The columns and the
zone gain of a frame's first line are fetched ahead of the frame, and a host access to any memory bank
between frames makes the block fetch them again once the access has completed, so every write made
in the vertical blanking reaches the whole next frame. Finish every memory access, reads included, at
least 1 us before the frame's first pair, because a frame that arrives while the fetch is still
running waits for it in the input FIFO and can overflow it.

Aging window
^^^^^^^^^^^^

Banks 0 to 3 are shared with the stress accumulation, which updates them on every pair. The host can
reach them only while the aging window is open. The window opens once the last pair of a frame has
been written to every stress bank, and it is also open after reset and while input is being dropped.
It closes when the first pair of the next frame is read from the input FIFO. STATUS[2] shows it. An
access to banks 0 to 3 while the window is closed completes with SLVERR, reads 0 and has no effect.
To read and clear a sum, read the word and then write 0 to it.

Host and pipeline on one bank
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Banks 4 to 8 are read by the pipeline once for each grid column or zone, ahead of need. A host access
to these banks waits for a cycle in which the pipeline does not read that bank, and then completes. A
host write to a word that the pipeline reads for the current line can be seen by that line old or new:
the order is free. Write these banks in vertical blanking when a frame must use one consistent set.

Curves
^^^^^^

Curve knots take effect as they are written. A pair processed while a curve is rewritten may mix old
and new knot words, each whole. A pair read from the input FIFO after the write's response uses the
new word. Rewrite curves in vertical blanking when a frame must use one consistent set.

AXI4-Lite behaviour
-------------------

The slave handles one transaction at a time. It accepts a write when AWVALID and WVALID are both high,
by raising AWREADY and WREADY together for one cycle. It accepts a read when ARVALID is high and no
write can be accepted in the same cycle, so a write and a read that arrive together are served write
first, and the read returns the written value. The next transaction is accepted only after the
response of the previous one has been taken. BVALID and RVALID stay high until taken. With BREADY or
RREADY held high, each transfer gives exactly one response beat.

No transaction is accepted while the core or the configuration domain is in reset, or while the block
is entering or in standby.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Reset
     - Minimum length
     - Effect
   * - rst_n low
     - 50 ns
     - Clears the control registers of all four domains at once, whether or not the clocks run. Each
       domain leaves reset at the second rising edge of its own clock after rst_n rises. clk_cfg first
       rises at the third clk_core edge after rst_n rises, and the first transaction can be accepted
       at its fourth rising edge. The clk_rx domain also waits for rx_hold, which falls at the ninth
       clk_core edge after rst_n rises when rx_lock is high and stby_req is low. Curves, registers,
       the peak gain and the stress logic return to their reset values. The memory banks keep their
       contents. Their selects change only at a rising edge of clk_core, and rst_n clears them at the
       next clk_core edge, so an access that the reset interrupts is made whole or not made and no
       word is left undefined.
   * - rx_lock low
     - 4 clk_core cycles
     - Resets the clk_rx domain alone. The frame in progress is abandoned. rx_hold falls at the
       seventh clk_core edge after rx_lock rises, and output resumes with the next frame that the
       receiver takes (section Input video). A low pulse of 2 clk_core cycles or less is filtered out.

A count of clock edges from a change of rst_n, rx_lock, stby_req or rx_hold can be one edge longer
when the change comes too close to an edge. A reset of the clk_rx domain does not touch the other
domains, the registers or the memories. The output of a frame that was complete before the lock was
lost is sent whole.

Standby
-------

Raise stby_req to enter standby. Hold stby_req high until stby_ack rises, because stby_ack can still
rise for a few cycles after a request is withdrawn. The block stops accepting AXI4-Lite transactions,
abandons the frame in progress, lets the pipeline and the stress updates drain, completes the
internal action of any transaction already accepted, and then raises stby_ack. stby_ack rises at
most 64 clk_core cycles after stby_req reaches the block, even when clk_rx or clk_tx are stopped or
the master is idle. Standby forces the lock filter to lost without setting LOCK_LOST.

A transaction whose valid signals are high within 4 clk_core cycles after stby_req rises may still be
accepted. Its internal action completes before stby_ack rises, and its response can appear only
after the clocks restart. Otherwise it is accepted after stby_req falls. Either way it completes
once, with its correct response. A handshake that is still open when stby_ack rises (a response not
yet taken) stays open across standby.

Once stby_ack is high, clk_core and clk_cfg can be stopped. Restart the clocks before you lower
stby_req. stby_ack then falls, rx_hold falls at the eighth clk_core edge after stby_req falls when
rx_lock is high, and output resumes with the next frame that the receiver takes (section Input
video). Stress sums, curves, registers, memory contents and the peak gain are kept.

Stops of clk_rx and clk_tx
--------------------------

When clk_rx stops, the frame in progress is incomplete, and the block abandons it when the next frame
starts or when the lock is lost. When clk_tx stops, the output FIFO fills, the input FIFO overflows
and the frame is abandoned.

When clk_tx runs again, the frames that were complete before the stop are sent whole. Up to 4 pairs
of the abandoned frame can follow them, the first of which can carry tx_sof (section Output video),
and the next pair with tx_sof after them opens the next frame. A frame whose first pair comes at
least 64 clk_tx cycles and 40 clk_core cycles after clk_tx runs again, or after tx_ready returns from
a stall that overflowed the input FIFO, is sent whole. A frame whose first pair comes earlier, while
the output drains its backlog and skips the abandoned entries, can overflow the input FIFO and is
then abandoned.
