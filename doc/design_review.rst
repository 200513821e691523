Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. Each finding below gives the failing case they worked through, its
severity, the fix now in the specification or the reason for none, and the test or run that covers
it. Bench runs are named by their plusargs (``test=...``) in ``design.json``. A second set of cases,
found later by reading the plan and the requirements, follows in the same form.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - A 16-entry output FIFO caps the rate at 0.88 pairs per cycle against 0.9 arriving, and the
       input FIFO overflows in the first line.
     - Output FIFO of 32 pairs, input FIFO of 32.
     - test=workload: full-width lines at 74.25, 82.5 and 80 MHz, no OVERFLOW, no lost pair, FIGURE
       mpixels_per_s.
   * - O2
     - serious
     - Two pairs of one zone with a bubble between them: forwarding keyed on the previous pair misses
       the write that lands on the same edge as the read, and an increment is lost.
     - Forwarding defined in cycles (distance 1, 2 and 3), whatever bubbles lie between; the port 1
       read is suppressed when a newer sum is in flight.
     - Assertion ``a_no_collision`` in each lane; stress sums against the model in test=workload and
       test=host, where the 74.25 / 82.5 rate ratio puts bubbles between pairs of one zone.
   * - O3
     - serious
     - With every input registered, a held tx_ready, bready or rready sends a beat twice.
     - Outputs come from registers whose load enable takes the ready input directly.
     - test=workload (tx_ready held high, no duplicate pair); test=host (bready and rready held high,
       one beat per transfer).
   * - O4
     - serious
     - The first throughput figure measured the offered input rate and could not show a slow core.
     - FIGURE mpixels_per_s is the pipeline's own rate, from PERF_PAIRS and PERF_BUSY.
     - test=workload, goal bench_mpixels_per_s >= 148.5.
   * - O5
     - minor
     - Too little horizontal blanking starts a line before its demura columns are fetched; too little
       vertical blanking leaves no time for the peak-gain division.
     - Minimum blanking stated (16 and 64 clk_rx cycles); a frame below it is flagged BLANKING and
       dropped. The core also enforces its own line and frame gaps.
     - test=frames: blanking at the minimum and one cycle below it, and a line without HS.
   * - O6
     - minor
     - Rewriting a curve takes many AXI writes while pairs pass with knots out of order.
     - Curves are written in vertical blanking; a pair processed during a rewrite has an unspecified
       value (interface page, section Curves).
     - test=frames rewrites curves in blanking and checks the next frame.
   * - L1
     - serious
     - rx_hold toggles during scan shift and, through the rx reset synchronizer's clear, corrupts the
       bits shifted through the rx domain.
     - The clear is rst_n and (not rx_hold or test_mode).
     - ``make check-scan``: shift simulation of the hand-off netlist (written from ``7_eco`` by the
       views stage) through all eight chains, with an alternating pattern; see the README's Scan row
       for the run that last passed it.
   * - L2
     - serious
     - Lock loss with the FIFO partly full: the write side resets, the read side keeps its pointer
       and reads stale words.
     - rx_hold also clears the read side synchronously and is released only when it falls.
     - test=restart and test=resets: lock loss mid-line with the FIFO partly full, output equal to the
       model from the next frame.
   * - L3
     - serious
     - A host read at the first clk_cfg edge of blanking meets the lanes' last reads and writes, and
       its clear is undone by a forwarded write.
     - The aging window opens only when every lane is idle and closes at the next frame's first read.
     - test=host: read and clear in the first cycle the window opens, SLVERR one cycle earlier, reads
       right after reset.
   * - L4
     - serious
     - Standby with an AW accepted and its W held back, or ARVALID at the request edge, cannot finish
       within a bound.
     - Readies lowered first, only accepted transfers finished, open handshakes kept across standby.
     - test=host: W late, bready low, ARVALID at the request edge; stby_ack within 64 cycles.
       test=restart: standby with the clocks stopped.
   * - L5
     - minor
     - rx_lock falls during standby, and after restart the frozen filter lets one or two garbage pairs
       in.
     - Standby entry forces the filter to lost.
     - test=restart: lock lost during standby, no pair written before the lock is seen again.
   * - L6
     - minor
     - clk_tx stops in blanking, and on restart the transmitter gets stale pairs of an abandoned
       frame.
     - Flush of the abandoned frame's range by a toggle handshake; the first tx_sof after a restart
       opens a complete frame.
     - test=restart: clk_tx stopped 8 times at random phase.
   * - B1
     - serious
     - Three macros and two 230 um channels exceed a 2.5 mm core, and edge macros put pins on the core
       edge.
     - Outline derived from the macro faces, every face with a pin facing a channel.
     - Floorplan check script and the first placement.
   * - B2
     - serious
     - Assigning most cells to a 170 um south band makes it 80% full.
     - The band holds only pin-facing logic; the datapath stands in the vertical channels.
     - Floorplan check script (region densities) and the first placement.
   * - B3
     - serious
     - At ss the compensation and regamma stages need more logic than a cycle holds.
     - About eight adder levels per stage; position gains formed ahead of the pixel; every multiply
       split across two stages.
     - Placed timing at ss (runs/).
   * - B5
     - serious, not accepted
     - Choosing SEGMENTS after synthesis to meet a cell count was read as adding logic to reach a size.
     - Not changed. Every segment adds curve accuracy, so the choice is functional; the model, the
       register map and the bench take SEGMENTS up to 32.
     - First synthesis counts in runs/.
   * - B6
     - minor
     - A divider clocked as a balanced leaf gives clk_cfg about 5.4 ns of insertion.
     - Divider clocked from the clk_core trunk; the clk_cfg port fed from a leaf balanced with the
       AXI4-Lite port registers.
     - ``make check-clocks`` on the clock trees of commit 2db9bcc: clk_cfg takes 5.185 ns from
       clk_core's pin at ss, so the limit of 4.0 ns is still missed (runs/clock_tree.rst).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A flush point that jumps by many entries is not protected by Gray coding, and a static flush
       point is ambiguous once the pointers wrap.
     - The abandoned range is held stable and announced by a synchronized toggle; clk_tx steps its
       read pointer one entry per cycle and acknowledges; the core writes nothing until then.
     - test=restart: lock loss and clk_tx stops with the pointers wrapped.
   * - R2
     - serious
     - An output stall uses up the input's blanking, so the next frame runs before its demura columns
       and peak gain are ready.
     - The core enforces its own line gap (16 cycles) and frame gap (64 cycles) whatever the FIFO
       holds; if the input leaves no room, the input FIFO overflows and the frame is abandoned.
     - test=frames: clk_tx stopped near the end of a frame; the next complete frame matches.
   * - R3
     - serious
     - The peak gain after an abandoned frame was undefined.
     - An abandoned frame's partial load is cleared and PG kept; the filter moves only on complete
       frames, and an update already started finishes before stby_ack.
     - test=frames: frames abandoned for geometry and for lock loss, the next frames' gain against
       the model.
   * - R4
     - serious
     - The rule that no abandoned pair leaves the block conflicts with valid/ready.
     - An offered pair stays valid until taken; at most 4 pairs of an abandoned frame can still leave;
       the next pair opens a complete frame with tx_sof.
     - test=restart: tx output checked for stability and for the bound.
   * - R5
     - serious
     - Scan capture is timed in no mode, though one test clock drives all the domains.
     - The shift-mode constraints leave scan_en free and apply no functional false path, so capture
       paths across the domains are timed and repaired for hold.
     - Shift-mode timing in sign-off's slack check. In ``make signoff`` of 060eedf it judged the
       routed layout of the run of 2bbcd31 in shift mode: hold missed at ss, tt and ff on scan-data
       pins of the degamma knot registers, as in func (README, Hold row).

Floorplan review
----------------

The floorplan was changed after the first global routing overflowed (runs/routing.rst), from three
rows and three columns of SRAMs to the north stack in the specification. The new floorplan was
reviewed the same way, from the requirements and the specification's Floorplan section only.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - Four stress lanes share three column gaps and two 30 um edge channels. A stress bank needs
       91 nets to its lane. If lanes 3 and 4 both use gap 3, about 198 nets meet about 133 vertical
       tracks after the router's layer adjustments. If lane 4 uses the east edge channel, 99 nets
       meet about 80 tracks.
     - None in the floorplan. The router spreads the nets over gap 3 and the east edge channel, and
       global routing must end without overflow before detailed routing.
     - Global routing of commit ab3a959 (``make grt``): no overflow after at most 15 iterations.
   * - F2
     - serious
     - 45% utilization as the plan defines it counts 0.41 mm2 of soft-blocked channels as free, so
       the logic stands at about 55% density in the band.
     - None. Utilization keeps the plan's definition and the 45% target. The floorplan check
       reports each region's density, and routing decides whether the band is too dense.
     - Floorplan check (band 58.8% after placement) and global routing without overflow.
   * - F3
     - minor
     - The stress banks' dout1 reaches lanes in the band over about 1.1 mm, about 0.55 ns of the
       5.7 ns half cycle at ss by estimate, 0.25 ns more than from the lower row.
     - None. The half-cycle read is timed with the rest; the SRAM's typical view makes the figure an
       estimate.
     - Sign-off timing at ss_100C_1v60 with extracted parasitics.
   * - F4
     - minor
     - The specification said that mirroring about x turned port 1's address to the aging channel.
       It stays on the east face, and port 0's address and controls on the west face.
     - Text corrected.
     - Floorplan check: face of csb0, csb1, din0 and dout1 on each SRAM.
   * - F5
     - minor
     - The output FIFO's place is not given, though its 85 pins span the east third of the edge.
     - None. The placer puts the FIFO by its pins, in the band, which has no macro on its east side.
     - Placement picture of the run.
   * - F6
     - minor
     - The parts of the width add up to 2,942.4 um, not the stated 2,942.6 um.
     - Text corrected: the script rounds the width up to whole sites.
     - Floorplan log.

Curve tables on clk_core
------------------------

The curve tables were planned on clk_cfg, each curve behind a clock gate, and sign-off reports the
worst setup paths from them to the evaluators on clk_core (-2.143 ns at ss_100C_1v60). A change
moves the tables to clk_core, behind one clk_core clock gate per curve whose enable is the curve's
write enable qualified by the divider's phase, so that each host write lands on the clk_core edge in
the middle of the clk_cfg cycle that presents it. The tables then take rst_core_n, and clk_cfg keeps
only the AXI4-Lite slave and the register bank. The change was reviewed before it is written, from
the specification, the interface page, the RTL, the constraints and the run records. Below, E is the
clk_cfg edge that raises tbl_we, and E+1 and E+2 are the next two clk_core edges.

The register bank raises tbl_we for exactly one clk_cfg cycle, at least four clk_cfg cycles apart,
and holds the address, data and strobes unchanged from before E until after E+2. Writes to one knot
or to different curves back to back, and byte-strobe writes, therefore land once each at E+1 when the
phase is taken as in C1. A read captures the table at least four clk_cfg cycles after the last
write, so a read right after a write returns the new value. Standby stops clk_core, and clk_cfg with
it, so the phase cannot slip across a restart in either half of a clk_cfg cycle. After rst_n rises,
rst_core_n is released at the second clk_core edge and rst_cfg_n at the fifth, and the first table
write lands no earlier than the tenth. An evaluator reads every knot in one stage, so a pair sees
each 32-bit knot word wholly old or wholly new, which the interface page (section Curves) already
allows for. In test mode clk_cfg is clk_core, the phase register of C1 is a scan flop like the divider, and
the gate's test enable is scan_en, so shift and capture need nothing more. These cases gave no fault
beyond the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - The phase is taken from div_q itself. The divider is clocked from a source buffer at the
       clk_core pin (0.525 ns at ss) and settles about 1.4 ns after the edge, while the gates, hung
       on clk_core's tree as the specification's Clock trees section gives, see the edge 3.5 to
       4.8 ns after the pin. At E+1 div_q falls while each gate's latch is still open, so the latch
       takes 0 and the write does not land. At E+2 div_q rises early again, and the gate passes
       that edge if tbl_we, launched on clk_cfg at E+2, has not yet fallen. The write lands a core
       cycle late or not at all, or the latch closes on a moving enable. The timer sees a hold miss
       of about 1 to 3 ns at ss on each GATE pin in both modes (an estimate from the clock
       figures), whose repair would hang delay cells on the net that generates clk_cfg.
     - Keep a copy of the phase beside the gates. Each curve table holds a register write_phase,
       clocked by the ungated clk_core and cleared to 0 by rst_core_n like the divider, that
       inverts at every edge, so it equals div_q in every cycle after reset. The gate's enable is
       tbl_we and (tbl_curve == the curve) and write_phase, and div_q keeps its one load, the clock
       mux. The copy must be cleared by rst_core_n. With rst_cfg_n, released three clk_core edges
       later, it would run inverted to div_q and every write would move to E+2. It must stay in
       the table module, apart from the divider, because synthesis merges equal registers within a
       module.
     - Assertion ``a_write_phase`` in the top level: at every clk_core edge with rst_core_n high
       and test_mode low, each table's write_phase equals clk_cfg as sampled at that edge.
       Assertion ``a_table_write_once`` in each table: at every clk_core edge with rst_core_n high
       and test_mode low, the gate's enable is high exactly when tbl_we has risen since the
       previous clk_core edge and tbl_curve names the curve. Both are seen to fail once, with the
       copy cleared by rst_cfg_n and with the phase inverted. test=resets makes the first
       transaction after each rst_n a knot write and reads it back. test=restart writes a knot
       just before standby and just after, with the clocks stopped once with clk_cfg high and
       once low. Sign-off hold at ss and ff in both modes on the gates' GATE pins.
   * - C2
     - serious
     - The gate stays on the launch side. The change takes the divider, the clock mux and clk_cfg's
       source buffer out of the tables' launch clock, but not the gate. The specification's Clock
       trees section gives each clock gate's output a tree of its own, which the tree builder does
       not balance against the ungated sinks, so a table flop sits behind a gate hung at the depth of clk_core's leaves,
       plus the gate and a tree of its own for 336 flops (two or three stages at 0.38 to 0.56 ns
       each at ss). The evaluators capture on plain leaves (3.78 ns on today's worst path, which
       launches at 5.46 ns). By estimate the table flops would still launch 1 to 2 ns after the
       evaluators capture, so most of the -2.143 ns remains.
     - Balance each table's gated tree with clk_core's leaves. Hang each table gate on clk_core one
       level above the leaves, in place of a group buffer, so that the gate and its tree stand
       level with a group buffer and its leaves, and say so in the specification's Clock trees
       section. If the gated leaves still trail by more than the skew limit, drop the seven gates
       and keep the tables as enable flops on clk_core's leaves (each knot flop already has its
       own enable).
     - ``make check-clocks`` reports the table flops' latency apart from the evaluators' stage-2
       registers and holds the difference to clk_core's 0.6 ns skew limit. Sign-off setup at
       ss_100C_1v60 from each u_table to its u_eval0 and u_eval1. The clock check does not yet
       report the table flops apart, so today only sign-off's setup and clk_core's skew cover it.
   * - C3
     - minor
     - The hold margin that the change counts on can turn round. With only the slave and the
       register bank left, clk_cfg's tree shrinks to a few stages after the divider, the mux and
       its source buffer (about 2 ns at ss), so its registers can clock before the tables' gated
       clk_core leaves rather than after them. The tbl_* nets into 2,352 table flops and 7 gates,
       and the other clk_cfg to clk_core paths, then miss hold before repair, and the paths from
       clk_core to clk_cfg (table readback, cfg_hold, status, counters, bridge acknowledge) lose
       the same amount of setup. The function does not rest on that hold, because tbl_* change
       only at E and E+2, where write_phase is 0 and every gate is shut.
     - None in the RTL, and no timing exception. These paths stay timed as synchronous, one
       clk_core period each way, and their hold is repaired in both modes at ss and ff, one
       corner per session as the timing ECO does, since a session with both corners gives clk_cfg
       the slow latency up to its divider. The specification's Clocks section says that paths
       between the two clocks need hold repair in either direction.
     - Sign-off hold at ff_n40C_1v95 and ss_100C_1v60 and setup at ss_100C_1v60, in func and
       shift. ``a_table_write_once`` shows that the gates stay shut at E and E+2.
   * - C4
     - minor
     - In test mode clk_cfg is clk_core, so tbl_we stays high for one clk_core cycle while
       write_phase still toggles. A knot write over AXI4-Lite with test_mode high lands only when
       write_phase happens to be 1, so half of such writes are lost.
     - None. Test mode serves scan, where the tables are loaded through the chains, and the
       interface page gives knot writes only in functional mode.
     - Not covered. The test-mode step of test=resets leaves knot writes out for this reason.
