Baselard-PCP specification
==========================

Baselard-PCP is the panel compensation pipeline of an RGBW OLED timing controller. It takes two RGB
pixels per cycle from the display receiver, linearizes them, splits out white, applies demura, aging
and peak-luminance gains, accumulates the stress that each zone of the panel has seen, and returns two
RGBW pixels per cycle to the transmitter. It serves one 1920 x 1080 panel at 60 Hz, 148.5 Mpixel/s
with blanking, in sky130 (sky130_fd_sc_hd cells and nine sky130_sram_2kbyte_1rw1r_32x512_8 macros) as
one flat block named ``baselard_pcp``. The ports and registers are specified in the interface page.

Pipeline
--------

The pipeline runs on clk_core at 82.5 MHz and carries one pair (pixel 0 at even x, pixel 1 at odd x)
through every stage in one cycle. It never stalls. A pair is read from the input FIFO only when the
output FIFO has room for it and for every pair already in flight, so each stage has a valid bit and no
enable from downstream.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Stage
     - Unit
     - Work
   * - 1
     - frame control
     - input FIFO read data registered, x and y counted, zone index
   * - 2 to 4
     - degamma
     - knot compare; segment select and partial products; final add and saturation
   * - 5 to 7
     - white extraction
     - min(R, G, B) and the scaled colours; white; gamut compression of the remaining RGB
   * - 8 to 9
     - compensation
     - pixel times gain with the offset to carry-save form; final add, shift and clamp
   * - 10 to 12
     - regamma
     - knot compare; segment select and partial products; final add and saturation
   * - 13
     - output FIFO
     - write

A pair read from the input FIFO is written into the output FIFO 13 cycles later, always. The gains
that depend only on position (demura and zone gain) are formed alongside stages 1 to 7 by the demura
unit, so that compensation only multiplies. WHITE_GAIN and CHROMA_GAIN are copied into clk_core as a
pair enters stage 4, and the pair uses that copy throughout. Stress accumulation and the peak limiter take the
compensated pair after stage 9 and lie off the latency path.

Timing budget
^^^^^^^^^^^^^

At ss_100C_1v60 the 12.121 ns period loses 0.364 ns of setup uncertainty, about 0.45 ns of
clock-to-output, 0.15 ns of setup, 0.3 ns for the scan multiplexer and 5% derate on the rest, which
leaves about 9.9 ns of logic. A full adder or a mux4 takes about 1.2 ns there, so a stage holds about
eight such levels. Every multiply is split across two stages, and nothing that changes once per zone
or per frame is computed per pixel.

Parameter
^^^^^^^^^

``SEGMENTS`` is the number of knots of each transfer curve, 8 to 32. The register map, the reference
model and the testbench take it as a parameter up to 32. Its value is chosen after the first
synthesis, within that range, as the one whose cell count comes nearest the planned 38,000 cells.
The choice and the counts are recorded under runs/.

Pixel arithmetic
----------------

All values are unsigned unless marked signed. ``>>`` is a logical shift of an unsigned value and
``>>>`` an arithmetic shift (rounding toward minus infinity) of a signed one. The reference model in
the testbench implements exactly these rules.

Degamma
^^^^^^^

Curves 0, 1 and 2 map the 10-bit codes R, G and B to 16-bit linear values. Knot i of curve c has a
10-bit start X, a 16-bit BASE and a 16-bit SLOPE. For a code v:

* k is the largest i from 1 to SEGMENTS - 1 with X[i] <= v, or 0 if there is none.
* d is v - X[k] if v >= X[k], else 0.
* L = min(65535, BASE[k] + ((SLOPE[k] x d) >> 4)).

Knots are meant to be in ascending order of X. Any order gives the value that these rules define.

White extraction and gamut compression
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With LR, LG and LB the linear values of one pixel:

* m = min(LR, LG, LB) and W = (m x (WHITE_GAIN + 1)) >> 8.
* R1 = LR - W, and likewise G1 and B1.
* R2 = (R1 x (CHROMA_GAIN + 1)) >> 8, and likewise G2 and B2.

The pixel continues as R2, G2, B2 and W, 16 bits each.

Position
^^^^^^^^

The core counts x0 (the even x of the pair, 0 to WIDTH - 2) and y (0 to HEIGHT - 1) from the start
of the frame. A zone is 64 x 64 pixels: zone = (y >> 6) x 30 + (x0 >> 6), 0 to 509. The demura grid
has a pitch of 64 pixels: gx = x0 >> 6, fx = (x0 & 63) + p for pixel p, gy = y >> 6 and fy = y & 63.

Compensation
^^^^^^^^^^^^

For colour c of pixel p, with a and b the demura gains at (gx, gy) and (gx, gy + 1), and oa and ob
the signed offsets there:

* gv(gx) = a x (64 - fy) + b x fy and ov(gx) = oa x (64 - fy) + ob x fy (signed).
* gd = gv(gx) x (64 - fx) + gv(gx + 1) x fx and od = ov(gx) x (64 - fx) + ov(gx + 1) x fx (signed).
* ZG = (AG x PG) >> 8, with AG the zone's aging gain and PG the frame's peak gain.
* gc = ((gd >> 8) x ZG) >> 8, where 1024 is unity.
* P' = clamp(0, 65535, ((P x gc) >> 10) + (od >>> 8)) for P in R2, G2, B2 and W.

The vertical weights are applied once per grid column when the column is fetched. The horizontal part
is an accumulation: gd grows by gv(gx + 1) - gv(gx) with each pixel, which gives exactly the product
above. The zone gain ZG is formed once per zone, ahead of need.

Stress accumulation
^^^^^^^^^^^^^^^^^^^

For each pair that passes stage 9 and for each colour c, inc = (P'c of pixel 0 + P'c of pixel 1) >> 8,
and the zone's sum of that colour becomes min(2^32 - 1, sum + inc). Pairs of a frame that is later
abandoned count while they pass stage 9.

Peak limiter
^^^^^^^^^^^^

The load of a pair is (P'R + P'G + P'B + P'W of both pixels) >> 8, summed before the shift. The frame
load L is the saturating 32-bit sum of the pair loads over the frame. When a frame completes (its
last pair passed stage 9):

* If PEAK_EN is 0, PG becomes 256.
* Else T = 256 if L <= PEAK_BUDGET, otherwise T = floor(PEAK_BUDGET x 256 / L), and PG becomes
  PG + ((T - PG) >>> PEAK_SHIFT).

PG is 256 after reset. A frame uses the PG in force when its first pair is read, and an update always
ends before the next frame's first pair is read. An abandoned frame's partial load is discarded and PG
is left as it was, so the filter moves only on complete frames.

Regamma
^^^^^^^

Curves 3 to 6 map the 16-bit values R, G, B and W to 10-bit codes. Knot i has a 16-bit X, a 10-bit
BASE and a 16-bit SLOPE, k and d are found as for degamma with 16-bit compares, and the code is
min(1023, BASE[k] + ((SLOPE[k] x d) >> 16)).

Frame handling
--------------

The receiver side tags each pair it writes into the input FIFO as the first pair of a frame, the last
pair of a line, or a pair that follows too short a blanking (interface page, section Input video).
Its blanking count leaves reset full, so the first frame after a reset of the receive side (rst_n,
lock loss or standby) is judged by its rx_vs alone and taken as the interface page, section Input
video, says, with the vertical blanking limit stated there. The core reads the FIFO in one of three
states.

* In FRAME it reads a pair when the FIFO holds one, the output FIFO has a free entry counting the
  pairs in flight, the demura unit has the line's columns, and 16 cycles have passed since the
  previous line's last pair was read (the line gap). It checks every line against WIDTH / 2 pairs
  and the frame against HEIGHT lines.
* After a frame ends, complete or abandoned, DROP discards entries until one that starts a frame is at
  the head of the FIFO.
* WAIT then reads that first pair only when the frame gap has passed, the pipeline is empty, the peak
  limiter has finished its update, any output FIFO flush is done, and the demura unit has line 0. The
  frame gap is 64 cycles from the read of the last pair of a frame that completes. An abandoned frame,
  a hold (lock loss or standby) and a reset start no gap; a reset clears a running gap, a hold does
  not.

The line and frame gaps are enforced by the core itself, whatever the FIFO holds, and count from the
last pair read. They give the demura unit time to fetch the first two grid columns of a line (at most
16 cycles) and the peak limiter time for its division (9 quotient bits) before the next frame. Only a
frame that completes needs the division, so an abandoned frame, a hold or a reset starts no gap. A
frame that the receiver takes after a hold, while the gap of a frame that completed before the hold
still runs, waits for that gap and can overflow the input FIFO. If an output stall has used up the
input's blanking, the input FIFO overflows during the gap and that frame is abandoned, so a frame
never runs with stale gains. The minimum blanking at the input (16 clk_rx cycles per line, 64 per
frame) covers the gaps at the highest clk_rx rate with room to spare in the 32-entry FIFO.

A frame is abandoned on an input FIFO overflow, a geometry or blanking fault, lock loss or standby.
The pairs in flight are discarded, the partial peak load is cleared, and the output FIFO is asked to
flush the frame. The core holds two pointers stable (the output FIFO write pointer at the frame's first
pair and the current write pointer) and toggles a request bit, which crosses into clk_tx through a
two-flop synchronizer. The clk_tx side sends the entries ahead of the abandoned frame as usual, then
steps its read pointer over the abandoned entries one entry per cycle, so its Gray-coded read pointer
still changes one bit at a time, and toggles an acknowledge back. The core writes nothing until the
acknowledge arrives. This is why a complete frame is always sent whole. Up to 4 pairs of the
abandoned frame can still leave (the pair waiting on the output and those taken while the request
crosses), and the next pair sent after them carries tx_sof and opens the next frame, which follows the
same rules (interface page, section Output video).

FIFO sizes
^^^^^^^^^^

A pair holds its output FIFO entry for the 13 cycles in flight plus the pointer round trip through two
synchronizers each way, about 18 core cycles in all. Pairs arrive at 74.25 / 82.5 = 0.9 per core
cycle, so the output FIFO needs at least 0.9 x 18 = 16.2 entries to keep up, and 16 would throttle
the input. It holds 32 pairs of 82 bits.

The input FIFO holds 32 pairs of 63 bits. It covers the line gap (16 core cycles, 14.4 pairs at the
highest input rate) and the synchronizer delay. It also covers the fetch of line 0 that follows an
abandoned frame when the next frame's first pair is already arriving. That fetch is a demura line job
of 12 steps plus its request and start, about 16 core cycles, in which 14.4 more pairs arrive at 0.9
pairs per core cycle.

Memories
--------

All nine macros are sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um, typical Liberty only),
each behind the wrapper ``pcp_sram_512x32``. Port 0 reads and writes, port 1 only reads, and both
capture their inputs at a rising edge and act at the falling edge that follows.

.. list-table::
   :header-rows: 1
   :widths: 28 40 10 22

   * - Instance
     - Content
     - Words
     - Ports
   * - u_aging_r, u_aging_g, u_aging_b, u_aging_w
     - Stress sum per zone, one colour each
     - 510
     - port 1 reads, port 0 writes, every cycle
   * - u_aging_gain
     - Four 8-bit aging gains per zone
     - 510
     - port 0 only
   * - u_demura_gain_even, u_demura_gain_odd
     - Four 8-bit gains per grid point, even and odd grid rows
     - 279 each
     - port 0 only
   * - u_demura_offset_even, u_demura_offset_odd
     - Four 8-bit offsets per grid point, even and odd grid rows
     - 279 each
     - port 0 only

The two vertical neighbours of a pixel lie in the even and the odd bank, so both are read in the same
cycle. The pipeline reads each demura bank and the aging-gain bank once per grid column or zone, 32
cycles apart, and a host access takes any other cycle.

Aging lanes
^^^^^^^^^^^

Each stress bank is updated on every pair. The lane reads the pair's zone on port 1, captures the data
at the next rising edge, adds the increment with saturation one cycle later, and writes the sum on
port 0. Because both ports act at the falling edge after they capture, a read and a write of one word
captured at the same edge give undefined read data. Forwarding is therefore defined in cycles, not in
pairs. A read captured at edge n takes the newest sum of the same zone from every write captured at
edges n - 1, n - 2 and n - 3 still in flight, whatever bubbles lie between, and when such a sum exists
the port 1 read is not issued. An assertion in the lane checks that port 1 never reads the word that
port 0 writes at the same edge.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Source
     - Period
     - Domain
   * - clk_core
     - port clk_core, chip PLL
     - 12.121 ns
     - pipeline, curve tables, memories, lock filter, standby control, bridge
   * - clk_cfg
     - clk_core divided by 2 in the divider wrapper
     - 24.242 ns
     - AXI4-Lite slave and registers; forwarded on port clk_cfg
   * - clk_rx
     - port clk_rx, receiver PHY
     - 13.468 ns at most
     - input registers and input FIFO write side
   * - clk_tx
     - port clk_tx, transmitter PHY
     - 12.5 ns at most
     - output FIFO read side and output registers

clk_cfg is synchronous to clk_core and its paths are timed as such. Requests from the AXI4-Lite side to
the memories cross into clk_core as a toggle with fields held stable, and need no synchronizer for the
same reason. The divider flop is clocked from the clk_core trunk so that clk_cfg reaches its registers
within 4.0 ns of clk_core's pin, and the clk_cfg port is fed from a leaf of the clk_cfg tree balanced
with the AXI4-Lite port registers. clk_cfg's registers can be clocked before or after clk_core's, so
paths between the two clocks are repaired for hold in both directions. clk_rx and clk_tx are
asynchronous to everything else. Every crossing goes through a synchronizer wrapper
(``pcp_sync_bit``) or a Gray-pointer FIFO, and is bounded in the constraints by a maximum delay that
ignores clock latency, with its hold check removed.

The curve tables are written rarely, so each curve's registers sit behind a clock gate on clk_core
(``pcp_clock_gate``, sky130_fd_sc_hd__sdlclkp with its test enable on scan_en). The register bank
raises the table write strobe (tbl_we) at a clk_cfg edge for one clk_cfg cycle and holds the knot
address, data and byte strobes from before that edge until after the next one. The gate's enable is
tbl_we for its curve and write_phase, a register in each table that toggles at every clk_core edge
and equals clk_cfg. The write therefore lands at the clk_core edge one core period after the clk_cfg
edge that raised tbl_we, where clk_cfg falls, and the gate stays shut at the clk_cfg edges, where the
write fields change. The enable takes its own copy of the phase because the divider output settles
too late after the edge for the gate's latch at the leaves. The paths from the register bank to the
tables are single-cycle paths of one clk_core period and have no timing exception. Assertions check
that each table's write_phase equals clk_cfg at every clk_core edge and that each gate opens exactly
at the clk_core edge after tbl_we rises for its curve.

Clock trees
^^^^^^^^^^^

clk_core's tree is planned down to its leaves, and the tree builder builds none of it. The registers
in the band are split into regions of equal count, each split halving a region along the longer
side of its box. Two splits give four level-1 regions, two more give sixteen level-2 regions, two
more give 64 groups, and each group is halved until no leaf has more than 32 registers or spans
more than 150 um (half the width plus the height of its box). Each region's buffer stands at its
middle register: clkbuf_16 for the level-1, level-2 and group buffers, clkbuf_8 for the leaves. Four
clkbuf_16 source buffers beside the clk_core pin each drive one level-1 buffer, so that no wire of
the upper tree carries more than one long branch. The few registers beside the upper macro row's
ports get groups of their own, whose buffer stands at the top of the band below them on the nearest
level-2 net.

The seven curve-table clock gates hang on a clkbuf_16 source of their own at the pin, and the tree
builder builds each gate's tree. Registers that the builder leaves on a net that also drives buffers
get a clkbuf_4 of their own. Then every buffer that drives registers, which are the leaves, the SRAM
clock buffers and the leaves under the gates, gets a chain of clkbuf_2 ahead of it, one for each
0.17 ns that its latest register lies before the latest one of the tree, in up to three rounds.
runs/clock_tree.svg draws the tree.

clk_rx and clk_tx each drive a clkbuf_16 beside their pin, and that buffer drives the clock's tree.
In the shift mode one test clock drives all four trees, so a chain of clkbuf_2 ahead of each of
these two source buffers delays its latest register to 0.1 ns under clk_core's latest one, or
under the 3.5 ns limit where clk_core is later.
The divider flop and the clock mux stand beside the clk_core pin and are clocked from a clkbuf_8
source of their own, ahead of every clk_core leaf, and the mux output drives a second clkbuf_16 that feeds
clk_cfg's tree. Each SRAM is clocked through a clkbuf_8 beside the macro, hung on the branch that
feeds the leaf of the SRAM's nearest register, so that the SRAM and that register see the same
number of stages.

After routing, the timing ECO's first step works on the clock nets with the routed parasitics at
tt_025C_1v80. A net with a register clock pin over 135 ps of slew (sign-off's limit is 150 ps) gets
its driver upsized by one size of its family; where the driver is already the largest, each cluster
of the late registers gets a clkbuf_16 of its own, and a leaf whose registers would all go to one
new buffer is halved instead. A clock net with a buffer or gate input over 0.55 ns (about 1 ns at
ss) gets a clkbuf_16 halfway to each cluster of such inputs. These buffers change the leaves'
insertion by tens of picoseconds and the repeated branches' by about one stage; the data steps of
the ECO then repair setup and hold against the changed clocks.

The insertion limits are 3.5 ns, and 4.0 ns for clk_cfg from clk_core's pin, with 0.6 ns of skew
in each domain. At ss_100C_1v60 a clkbuf_16 stage takes 0.45 to 0.6 ns here, and the longest branch
runs from the pin about 2.1 mm east, so clk_core's six stages from the port come to about 3.8 ns;
runs/clock_tree.rst gives the figures. The port budgets count from the mean arrival at the port
registers, so the chip level sees the block's own insertion through them.

Modes
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Mode
     - Settings
     - Clocks
   * - func
     - test_mode = 0, scan_en = 0
     - the four clocks above
   * - shift
     - test_mode = 1, scan_en free
     - clk_test, 50 ns, on clk_core, clk_rx and clk_tx; the divider is bypassed

In shift mode scan_en is left free, so capture paths between the domains, which all run on clk_test,
are also timed and repaired for hold.

Resets
------

The chip reset rst_n asserts asynchronously and is released in each of the four domains by its own
reset synchronizer (``pcp_reset_sync``). In test mode each synchronizer's output is replaced by rst_n,
so scan controls every reset. The clk_rx domain has a second source, rx_hold, a clk_core register that
is set while the lock is lost or the block is in standby. The clk_rx synchronizer's clear is
rst_n and (not rx_hold or test_mode), so shifting a chain never clears a flop. While rx_hold is set,
the read side of the input FIFO (its read pointer, its copy of the write pointer and the frame state)
is held clear synchronously in clk_core.

Control and configuration registers have an asynchronous reset, except the flops that drive the
selects of the nine memory macros (csb0, web0 and csb1). A macro samples its selects at a rising edge
of clk_core, so these flops are cleared synchronously by the core reset and change only at that edge.
rst_n clears them at the next clk_core edge, so an access that the reset interrupts is made whole or
not made, and no word is left undefined. Pipeline data and FIFO storage have no reset and are
qualified by valid bits. The curve tables belong to the clk_core domain and are cleared by its reset.
Each table's write_phase must be cleared by that same reset as the divider flop. With the clk_cfg
reset, which is released later, it would run inverted to clk_cfg and every table write would land a
core cycle late, at the clk_cfg edge that ends the strobe.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum length
     - Reason
   * - rst_n
     - 50 ns
     - Every control flop except the memory selects clears asynchronously, so the length only has to
       cover the flops' reset pulse width with margin. The memory selects clear at the first clk_core
       edge, which comes while the core synchronizer still holds its reset, and the macros act only
       at clk_core edges. No clock needs to run during the pulse.
   * - rx domain (lock loss)
     - 4 clk_core cycles of rx_lock low
     - Two synchronizer stages and three filter samples. rx_hold then stays set for at least three
       clk_core cycles, which clears the read side of the input FIFO synchronously.

Each synchronizer's output drives its domain through a tree of buffers built at placement: the pins
are split four ways into regions of equal count, each region's buffer (buf_8) stands at its middle
pin, and each leaf buffer (buf_4) drives up to 32 pins within 150 um. The core reset reaches 2,754
pins through 477 buffers. Left to the design repair, the same net became one chain of 20 buf_16 along
its Steiner tree and missed recovery.

A reset of the clk_rx domain alone abandons the frame in progress and leaves the other domains, the
registers and the memories as they are.

Stop, restart and standby
-------------------------

The receiver's lock passes through a two-flop synchronizer into clk_core and a three-sample filter (000
gives lost, 111 gives locked, anything else holds), as in the ISCPE-10 Protocol Engine Description,
section Hysteresis EMI Deglitching. Standby entry forces the filter to lost, so three fresh samples of
1 are needed after a restart. A filtered loss sets rx_hold, which resets the clk_rx domain
asynchronously, even with clk_rx stopped, and holds the FIFO's read side. When the lock returns,
rx_hold falls, the clk_rx domain leaves reset through its synchronizer once clk_rx runs, and output
resumes with the first frame whose rx_vs comes after that (section Frame handling).

clk_tx can stop at any time. The output FIFO then fills, the pipeline stops reading the input FIFO, the
input FIFO overflows, and the frame is abandoned. When clk_tx runs again, the clk_tx side sends what
remains of complete frames and at most 4 pairs of the abandoned frame, skips the rest of that frame,
and the next frame follows from tx_sof.

Standby uses stby_req and stby_ack. A request, synchronized into clk_core, first stops the slave from
raising its ready outputs (a ready already raised completes its handshake, and a four-cycle wait lets
that transaction reach the bridge), then sets rx_hold, forces the lock filter to lost, lets the pipeline and the stress
writes drain, and completes the internal memory action of any transaction already accepted. An open
handshake stays open across standby, which is safe because the master runs on the forwarded clk_cfg
and stops with it. Then stby_ack rises, at most 64 clk_core cycles after the request. Entry waits only
on clk_core events, so the bound holds with clk_rx or clk_tx stopped or the master idle.

Floorplan
---------

The macros take 9 x 683.1 x 416.54 um = 2.56 mm2 and the logic 0.90 mm2 after scan
(100,043 cells at synthesis). In the kit's orientation port 0 has its data and mask pins on the south
face and its address and controls on the west face, and port 1 has dout1 on the north face and its
address and csb1 on the east face. Every macro face with a pin faces a channel, and no macro is flush
with a core edge.

Eight banks stand in two rows of four along the north edge, and the aging-gain bank stands under the
west end of the lower row. All logic sits in one band along the south edge, which holds the pins, so
that no macro row divides the logic.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Axis
     - Parts from west to east, or south to north (um)
     - Total (um)
   * - x
     - 5.5 margin, 30 edge channel, then four times 683.1 macro with 70 column gaps between them,
       30 edge channel, 5.5 margin
     - 3,013.5
   * - y
     - 5.4 margin, 786.0 band, 416.54 lower row, 38.9 aging channel, 416.54 upper row, 42.1 north
       channel, 5.4 margin
     - 1,710.9

The upper row holds the four stress banks, mirrored about x, so that dout1 faces the aging channel
and port 0's data and mask face the north channel. Port 1's address and csb1 stay on the east face
and port 0's address and controls on the west face, each in a column gap or an edge channel. The lower row holds the four demura banks with
port 0 facing the band, in the order gain even, gain odd, offset even, offset odd from west to east.
The west one is mirrored about y, so that its pins open onto the 40 um channel above the aging-gain
bank nearer that channel's east end. The aging-gain bank faces port 0 onto the band, 316 um above the
south edge, so the input pins and the input FIFO keep the corner below it.

Soft blockages keep the global placer out of the column gaps, the edge channels, the aging channel,
the channel above the aging-gain bank and the north channel, so that these carry only the macros' nets
and the buffers that repair puts on them. The stress lanes therefore stand in the band under the
column gaps, and the stress banks' nets reach them through the gaps. The gaps are 70 um wide, since
the macros leave no routing capacity over them below met5: at 50 um the global route put the stress
banks' nets over the demura banks, where they shorted against the SRAMs' met1. A first layout of three rows
and three columns with logic in every channel overflowed global routing by 31,140 tracks, and an
early version of this one with logic in the aging channel overflowed where that logic's wires crossed
the lower row (see the runs' routing records).

Utilization here is the standard-cell area, taps included, over the core area less the macros and their
halos, as measured by the project's floorplan check. The target is 45% with a tolerance of three
points, and the floorplan script derives the outline from its own figure, so a later change of the
RTL moves the outline with it. The script uses 43%: the channels of the macro stack count as free
core but hold no logic, and at 45% the trimmed netlist's band was 730.8 um high and its detailed
routing did not converge (see the runs' routability record). The script sums the synthesized cells,
each flop with the area of the scan flop that replaces it (0.97 mm2 on the netlist of commit
767eb03 and later), and divides by 43% less the taps' share of the rows (1.6%), which gives 2.34 mm2
of free core. With the macros and their 10 um halos the core comes to 5.10 mm2. The column gaps fix
the width at 3,002.4 um, rounded up to whole sites, and the core area the height at 1,700.0 um, an
aspect of 1.77. Each macro row is then moved by a few microns so that its top edge lies about 0.8 um above a
multiple of 6.9 um, where SRAM rows route well in this kit. The die adds a margin of 5.52 um in x and
5.44 um in y round the core, so that the rails of the edge rows stay inside it.

Power grid
^^^^^^^^^^

The grid uses met1 rails and met4 and met5 straps over the core, and reaches each macro's supply pins
from met5. Signals route on met1 to met4. The block's met5 straps are its supply pins, fed at their west
and east ends where the chip's grid joins them. The static IR drop limit is 3% per rail at 8 mW per
SRAM macro, and the chip's grid above the block has its own share, since the drops add.

Sign-off targets
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Corners
     - ss_100C_1v60 for setup, ff_n40C_1v95 for hold, tt_025C_1v80
   * - Setup uncertainty
     - 3% of each period
   * - Hold uncertainty
     - 50 ps
   * - Recovery and removal
     - met on every asynchronous reset pin
   * - Clock skew
     - 0.6 ns per domain
   * - Insertion delay
     - 3.5 ns, and 4.0 ns for clk_cfg from clk_core's pin
   * - Static IR drop
     - 3% per rail at 8 mW per SRAM macro
   * - Scan
     - eight chains balanced within 10%
   * - Throughput
     - 148.5 Mpixel/s sustained (FIGURE mpixels_per_s of the workload run)
   * - Restart
     - each asynchronous clock and standby stopped 8 times at random phase within 50,000 cycles,
       output equal to the reference model from the first full frame after each restart

The SRAMs have a typical view only, so their timing carries a 10% derate and every figure that rests
on it is an estimate.
