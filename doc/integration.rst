Integrating Baselard-PCP
========================

Baselard-PCP is the panel compensation pipeline of the RGBW OLED timing controller. It is delivered
to the chip's top level as one flat hard block, ``baselard_pcp``, in sky130, with nine SRAM macros,
about 109,000 standard cells after synthesis and every pin on its south edge. The block is not
signed off. The views and layout figures here are those of the layout of the current RTL, the run
of commit 2bbcd31 (``make views`` of 39d6543 from an empty build folder, with the timing ECO and the
views run again by 2bbcd31), signed off by ``make signoff`` of commit 060eedf (run record Layout of
the mended RTL, section Run of 39d6543 and the clock-step mend). Since release 1.0 the RTL has
changed inside the block, with the same ports, to mend three faults (the README's section Changes
since release 1.0), and the outline is wider and taller: 3,013.46 x 1,710.88 um. The section Known
limits lists what is open. The ports and registers are specified in the interface page
(Baselard-PCP interface), and the design in the specification.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views`` from the timing ECO's database
``7_eco``, in one OpenROAD session per corner (``flow/scripts/views.tcl``), and ``make gds`` writes
``build/flow/7_eco.gds`` (``flow/scripts/gds.py``). The LEF, the Liberty models, the SDC files and
the pin order of the run of commit 2bbcd31 are committed under ``views/``. Each file begins with a
line that names its generator. The table gives what the hand-off holds.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Contents
   * - ``7_eco.gds``
     - Full layout, with the standard cells and the SRAMs merged in
   * - ``baselard_pcp.lef``
     - Abstract with the 288 signal pins on met2 at the south edge, in pin order, and VDD and VSS as
       met5 pin shapes. met1 to met4 are obstructed over the whole outline; met5 carries only the
       supply pins.
   * - ``baselard_pcp_ss_100C_1v60.lib``, ``baselard_pcp_tt_025C_1v80.lib``,
       ``baselard_pcp_ff_n40C_1v95.lib``
     - Timing model of each corner, written in a session with that corner alone
   * - ``baselard_pcp.v``
     - Final netlist without tap, fill and decap cells
   * - ``baselard_pcp_physical.v``
     - Final netlist with every physical cell, for LVS at the top
   * - ``baselard_pcp_ss_100C_1v60.spef``, ``baselard_pcp_tt_025C_1v80.spef``,
       ``baselard_pcp_ff_n40C_1v95.spef``
     - Parasitics of each corner for flat timing, extracted with the kit's calibre rules (max at
       ss, nominal at tt, min at ff), as sign-off extracts them
   * - ``baselard_pcp_func.sdc``, ``baselard_pcp_func_scan.sdc``, ``baselard_pcp_shift.sdc``
     - Block constraints of the functional mode, its scan ports and the scan shift mode
   * - ``baselard_pcp_pins.csv``
     - Pin order along the south edge, west to east (a copy of ``flow/pin_order.csv``)

The timing models are written from the functional constraints with every ``set_driving_cell``
line removed, so that your own drivers are not counted twice. Each model is written with its
corner's extracted wires and propagated clocks, so it carries the block's own clock insertion,
counted from each clock pin. A clock tree path in the model is a single figure that cannot follow
your driver's slew, so the trees are timed with the slew of the constraints' driver at each clock
pin, and that driver's own delay is then taken off every arc of its clock. Every corner reads the
SRAM's typical Liberty, the only view the kit has. ``make check-model`` times each model at a
one-instance top and the netlist with that corner's SPEF under the same constraints, and compares
the setup and hold slack at every input, the clock-to-output at every output and the insertion at
each clock pin, which at the top includes the driver's delay into the pin. Each difference may be
at most 3% of its clock's period (0.36 ns at clk_core), since the model leaves out the 5% derates
on its checks and clock tree.

OpenROAD's ``write_timing_model`` cannot model everything at this block's boundary, and the views
script completes three parts of each model. The table gives what you read there and why.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Pins
     - What ``write_timing_model`` writes
     - What the model holds
   * - clk_cfg
     - Only arcs from clk_cfg to itself, which a timer drops (OpenSTA warning 1212, "timing group
       from output port")
     - An inout clock pin with one arc from the rising edge of clk_core, which gives both edges of
       the forwarded clock at a 10 fF load
   * - AXI4-Lite ports and cfg_irq
     - No arc, because it writes arcs only against a clock whose source is a block port, and clk_cfg
       starts at the divider's clock mux
     - Setup, hold and clock-to-output counted from the clk_cfg pin (section Port budgets)
   * - rx_lock, stby_req, rst_n
     - Setup and recovery arcs with the capture clock's insertion taken off, which a check under
       ``set_max_delay -ignore_clock_latency`` cannot take back
     - The delay from the pin to the first flop plus its setup or recovery time, without insertion

The AXI4-Lite arcs are written against a stand-in clock that starts at the clock mux and at the
clk_cfg pin, and are then moved by the tree between the two. ``write_timing_model`` ignores a
clock's source latency, which could otherwise have done it.

Both SDC files source the sign-off command's Tcl library, which defines ``at_mean_arrival``, so your
timer needs that command installed to read them. Sign-off times the functional mode with the
functional scan constraints as well (``baselard_pcp_func_scan.sdc``), which budget the scan ports and
bound the scan link from clk_rx to clk_cfg. Read both when you time the block flat.

The SRAM layout is merged into the stream, not referenced by name. ``flow/scripts/gds.py`` reads the
routed DEF, empties every LEF abstract, reads the kit's standard-cell GDS and SRAM GDS into the same
layout and writes the block's cell tree. It stops if any cell is left without layout. The stream
therefore holds ``sky130_sram_2kbyte_1rw1r_32x512_8`` and the standard cells with their layout,
under the kit's own cell names. If your top uses the same cells, make sure that your stream merge
keeps one copy of each.

Placement and pins
------------------

The width is 3,013.46 um, set by four SRAM columns with their 70 um gaps and edge channels. The
height follows the netlist's cell area at the floorplan's utilization (43%). The delivered layout is
3,013.46 x 1,710.88 um (5.156 mm2) against the limit of 5.26 mm2, as its LEF gives.

Place the block unrotated (R0), with its south edge facing the receiver, the host bus and the
transmitter. All 288 signal pins are on that edge, on met2, each 0.28 um wide and 2.0 um deep on the
met2 track nearest its slot. The groups run west to east in the order of the pin-order table, with
eight empty pin pitches between groups, and within a bus the bits run from bit 0 in the west. The
pitch is about 9.24 um. The x ranges below are pin centres computed from that rule
(``flow/scripts/floorplan.tcl``). The LEF gives the exact shapes.

.. list-table::
   :header-rows: 1
   :widths: 18 12 50 20

   * - Group
     - Pins
     - Order, west to east
     - Centres (um)
   * - Input pixels
     - 65
     - clk_rx, rx_pixel0, rx_pixel1, rx_de, rx_hs, rx_vs, rx_lock
     - 40 to 631
   * - Control and test
     - 22
     - clk_core, rst_n, stby_req, stby_ack, test_mode, scan_en, scan_in, scan_out
     - 715 to 909
   * - AXI4-Lite
     - 116
     - clk_cfg, the AW, W, B, AR and R channels in that order, cfg_irq
     - 992 to 2,054
   * - Output pixels
     - 85
     - clk_tx, tx_pixel0, tx_pixel1, tx_valid, tx_sof, tx_eol, tx_ready
     - 2,137 to 2,913

Inside the outline each SRAM has a 10 um halo, soft blockages keep logic out of the macro channels,
and the core keeps a margin of 5.52 um in x and 5.44 um in y from the block's edges. All of this lies
under the LEF's obstruction and needs nothing from you. The repository defines no halo or keep-out
round the block's outline. The obstruction covers met1 to met4 over the whole block, so your
signals can cross it only on met5, between the block's supply straps.

The supplies are VDD and VSS. The block's grid has met1 rails, met4 straps 1.6 um wide at a pitch of
27.14 um and met5 straps 1.6 um wide at a pitch of 27.2 um (``flow/scripts/pdn.tcl``). Each SRAM's
met3 and met4 ring is joined from met5. The met5 straps are the block's supply pins. They run west to
east across the core and end at the core edge, 5.52 um inside the block's west and east edges. Join
each strap at its west and east ends with your grid (specification, section Power grid). Your
straps must run 5.52 um into the outline to meet the pin shapes.

Clocks
------

Drive clk_core from the chip PLL at 82.5 MHz. clk_rx (74.25 MHz at most) and clk_tx (80 MHz at most)
come from the receiver and transmitter PHYs, are asynchronous to clk_core and can stop at any time.
clk_cfg is an output. The constraints assume that a ``sky130_fd_sc_hd__buf_2`` drives each clock pin.

The port budgets count from the mean arrival of each clock at the block's port registers, so the
edge that your neighbour must meet is the one at the block's clock pin plus the block's insertion.
Balance each neighbour's clock to the insertion that the delivered timing model gives at each
corner. Until a model of a routed layout exists, plan with the specification's limits, which the
budgets assume (3.5 ns, and 4.0 ns for clk_cfg counted from clk_core's pin), and note the figures
below.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 14 28

   * - Clock
     - Insertion at ss / ff (ns)
     - Skew at ss / ff (ns)
     - Limit (ns)
     - State
   * - clk_core
     - 5.015 / 1.793
     - 1.170 / 0.397
     - 3.5
     - 1.515 ns over at ss; skew over its 0.6 ns limit at ss
   * - clk_cfg
     - 4.330 / 1.531
     - 0.122 / 0.046
     - 4.0 from clk_core's pin
     - 0.330 ns over at ss
   * - clk_rx
     - 3.042 / 1.128
     - 0.146 / 0.057
     - 3.5
     - met
   * - clk_tx
     - 3.209 / 1.174
     - 0.262 / 0.090
     - 3.5
     - met

These figures are from the project's clock check (``make check-clocks``) in ``make signoff`` of
commit 060eedf, on the ``7_eco`` of the run of 2bbcd31 with the calibre extraction that the views
carry. The views' SPEF names the bar as its hierarchy divider, so
that the clock nets that the tree builder named with a slash (the curve-table leaves, such as
``clknet_leaf_17_u_degamma/g_colour[0].u_table.table_clk``) are read with their wires; the previous
candidate's SPEF named the slash, lost those nets when read back (OpenSTA warning 1650), and gave
clk_core 1.864 ns of skew at ss and 0.678 ns at ff on an earlier layout. The clock check records no
figure at tt_025C_1v80. clk_rx and clk_tx are delayed at their roots towards
clk_core's insertion, so that one test clock serves all four trees in scan shift. Each timing model
carries its corner's clock latency at every clock pin, and ``make check-model`` compares it with the
block.

clk_cfg is clk_core divided by two inside the block. The divider flop is clocked from the clk_core
trunk at the pin and feeds a clock mux, which bypasses it in test mode. The divided clock itself is
forwarded on the clk_cfg pin, and the functional constraints define it there as the generated clock
``clk_cfg_port`` (divide by 1 of clk_cfg), so the chip times the AXI4-Lite master from that pin.
Clock the master from clk_cfg. It then runs in phase with the slave and stops with it in standby.
clk_cfg rises at every second rising edge of clk_core, is low while the core is in reset and first
rises at the third clk_core edge after rst_n rises (interface page, section Resets). The
specification plans the pin to be fed from a leaf of the clk_cfg tree balanced with the AXI4-Lite
port registers. On the
views of the run of 2bbcd31 the clk_cfg pin rises 2.937 ns after the rising edge at clk_core's pin
at ss, 1.558 ns at tt and 1.015 ns at ff, without derate and with a 10 fF load
(``flow/scripts/views.tcl``'s log). In scan shift the
divider is bypassed and the pin carries the test clock.

In the timing models the clk_cfg pin is an inout clock pin with one arc from the rising edge of
clk_core. Create the divided clock on that pin, as the functional constraints create it at the
block's clock mux, with your instance name in place of ``u_block``:

.. code-block:: tcl

   create_generated_clock -name clk_cfg -source [get_pins u_block/clk_core] -divide_by 2 \
       [get_pins u_block/clk_cfg]

Clock your master from this clock and set it propagated. The pin is inout only in the Liberty
models, because OpenSTA takes a timing check or a launch only from an input pin. The LEF and the
netlists keep it an output, and nothing may drive it from outside.

Port budgets
------------

Every budget below counts from the mean arrival of its clock at the block's port registers
(interface page, section Ports). A maximum is the neighbour's share of the period, and every minimum
is 0.0 ns. The constraints drive every input with ``sky130_fd_sc_hd__buf_2`` and load every output
with 10 fF, in every mode. The timing models leave the driving cell out, so your own driver counts
instead, and an output wire heavier than 10 fF needs a buffer of yours beside the pin. Only the
models' clock tree paths assume the driving cell's slew at the clock pins (section Views).

.. list-table::
   :header-rows: 1
   :widths: 32 8 10 10 40

   * - Ports
     - Dir
     - Clock
     - Max (ns)
     - What the neighbour must meet
   * - rx_pixel0, rx_pixel1, rx_de, rx_hs, rx_vs
     - in
     - clk_rx
     - 6.0
     - Data at the pin at most 6.0 ns after the edge, and no change before the edge
   * - tx_pixel0, tx_pixel1, tx_valid, tx_sof, tx_eol
     - out
     - clk_tx
     - 6.0
     - Pin to capture in 6.0 ns, setup included, and no hold time after the edge at the pin
   * - tx_ready
     - in
     - clk_tx
     - 5.0
     - Ready at the pin at most 5.0 ns after the edge
   * - cfg_awaddr, cfg_awvalid, cfg_wdata, cfg_wstrb, cfg_wvalid, cfg_bready, cfg_araddr,
       cfg_arvalid, cfg_rready
     - in
     - clk_cfg
     - 12.0
     - Master's outputs at the pin at most 12.0 ns after the edge
   * - cfg_awready, cfg_wready, cfg_bresp, cfg_bvalid, cfg_arready, cfg_rdata, cfg_rresp,
       cfg_rvalid, cfg_irq
     - out
     - clk_cfg
     - 12.0
     - Pin to the master's capture in 12.0 ns, setup included
   * - stby_ack
     - out
     - clk_core
     - 6.0
     - Pin to the clock controller's capture in 6.0 ns, half a period
   * - scan_in
     - in
     - clk_core
     - 6.0
     - Held by the chip in functional operation
   * - scan_out
     - out
     - clk_core
     - 6.0
     - Ignored by the chip in functional operation
   * - rx_lock, stby_req, rst_n
     - in
     - none
     - 12.121
     - Asynchronous. Each is held to one core period from the pin to its first flop, without a hold
       check, and needs no timing from you.
   * - test_mode, scan_en
     - in
     - none
     - none
     - Held low in functional operation

The budgets of the pixel and AXI4-Lite ports are the requirements' figures and stand in the sign-off
limits. The requirements give stby_ack no figure, so it gets half a clk_core period, and the scan
ports get the same in the functional mode. In scan shift every port except test_mode and clk_cfg has
25.0 ns each way against the test clock, half its period.

For the AXI4-Lite ports the constraints count from clk_cfg at the port registers, while your master
sees clk_cfg at the pin. The timing models count these ports' setup, hold and clock-to-output from
the clk_cfg pin instead, with the tree between the pin and the port registers inside each arc, so
set your master's budgets against the clock that you create on that pin (section Clocks). The arcs
hold for the pin's 10 fF load. A heavier load delays the pin but not the port registers, and the
model is then optimistic by the added delay in the inputs' setup and the outputs' hold, so buffer
the clk_cfg net beside the pin. When you time the block flat, time these ports from the generated
clock ``clk_cfg_port``.

rx_lock, stby_req and rst_n are held in the block by ``set_max_delay -ignore_clock_latency``, and the
timing models give each of them the delay from the pin to its first flop plus that flop's setup or
recovery time, without clock insertion. Read them the same way, with
``set_max_delay -ignore_clock_latency 12.121`` up to the pin and no hold check. Timed instead against
the clock edge at the pin, these arcs are pessimistic by the capture insertion, up to 4.7 ns at ss.

Reset and standby
-----------------

rst_n is active low. It can assert at any time, with the clocks running or stopped, and must stay
low for at least 50 ns (specification, section Resets). It clears the control registers of all four
domains at once, and the memory selects at the next clk_core edge. Its release needs no timing from
you, because each domain leaves reset through its own two-flop synchronizer (``pcp_reset_sync``),
two edges of its own clock after rst_n rises. A domain whose clock is stopped stays in reset until
its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 54

   * - Domain
     - Clock
     - Synchronizer
     - Release after rst_n rises
   * - Core
     - clk_core
     - u_reset_core
     - second clk_core edge
   * - Configuration
     - clk_cfg
     - u_reset_cfg
     - second clk_cfg edge. clk_cfg first rises at the third clk_core edge after rst_n rises, and the
       first transaction can be accepted at its fourth rising edge.
   * - Receiver
     - clk_rx
     - u_reset_rx
     - second clk_rx edge, once rx_hold is also low
   * - Transmitter
     - clk_tx
     - u_reset_tx
     - second clk_tx edge

No AXI4-Lite transaction is accepted while the core or the configuration domain is in reset.
Curves, registers, the peak gain and the stress logic return to their reset values. The memory banks
keep their contents. Their selects change only at a rising edge of clk_core, so an access that the
reset interrupts is made whole or not made and no word is left undefined. In test mode each
synchronizer's output is replaced by rst_n.

After a reset of the receive side, by rst_n, a lock loss or standby, the receiver takes the first
frame whose rx_vs comes at least three clk_rx cycles after rx_hold falls, within the vertical
blanking limit of the interface page, section Input video. With rx_lock high, rx_hold falls at the
ninth clk_core edge after rst_n rises, the seventh after rx_lock rises and the eighth after stby_req
falls. Each of these counts can be one edge longer when an asynchronous input changes too close to
a clock edge.

The receiver's lock, rx_lock, is asynchronous. It passes through a two-flop synchronizer
(``pcp_sync_bit``) into clk_core and a three-sample filter, in which 000 gives lost, 111 gives
locked and anything else holds the state, as in the ISCPE-10 Protocol Engine Description, section
Hysteresis EMI Deglitching. A filtered loss sets rx_hold, a clk_core register, which resets the
clk_rx domain alone, even with clk_rx stopped, and holds the input FIFO's read side clear. Hold
rx_lock low for at least 4 clk_core cycles to reset that domain. A low pulse of 2 clk_core cycles
or less is filtered out. The frame in progress is abandoned, LOCK_LOST is set, and output resumes
with the next frame that the receiver takes. The other domains, the registers and the memories are
not touched.

Standby stops clk_core and clk_cfg by a handshake on stby_req and stby_ack (interface page, section
Standby, and specification, section Stop, restart and standby).

#. Raise stby_req and hold it high until stby_ack rises. It is asynchronous and enters clk_core
   through a two-flop synchronizer.
#. The block stops accepting AXI4-Lite transactions, abandons the frame in progress, sets rx_hold,
   forces the lock filter to lost without setting LOCK_LOST, lets the pipeline and the stress updates
   drain, and completes the internal action of every transaction already accepted. A transaction
   whose valid signals are high within 4 clk_core cycles after stby_req rises may still be accepted.
   Its internal action completes before stby_ack rises, and its response can appear only after the
   clocks restart.
#. stby_ack rises at most 64 clk_core cycles after stby_req reaches the block, even with clk_rx or
   clk_tx stopped or the master idle.
#. Stop clk_core. clk_cfg stops with it at whichever level it has. A handshake still open (a
   response not yet taken) stays open across standby.
#. Restart clk_core, then lower stby_req. stby_ack falls. No bound on that fall is stated.
#. Output resumes with the next frame that the receiver takes. Stress sums, curves, registers,
   memory contents and the peak gain are kept.

The table gives what the pixel ports show after each stop and restart (interface page, sections
Output video, Resets, Standby and Stops of clk_rx and clk_tx). A frame that the block has completed
is always sent whole. After any abandoned frame, at most 4 of its pairs can still leave, and the
next pair sent carries tx_sof and opens the next frame, which follows the same rules.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - Input side
     - Output side
   * - clk_rx stops
     - The frame in progress is abandoned when the next frame starts or the lock is lost.
     - Complete frames are sent, and pairs of the frame in progress can leave before it is
       abandoned. Output resumes with the next frame.
   * - Lock lost
     - The clk_rx domain is reset and the frame in progress is abandoned.
     - Output resumes with the next frame that the receiver takes after rx_hold falls.
   * - clk_tx stops
     - The output FIFO fills, the input FIFO overflows and the frame is abandoned (OVERFLOW).
     - tx_valid and the pair hold until taken. When clk_tx runs again, the frames completed before
       the stop are sent whole, then up to 4 pairs of the abandoned frame, the first of which can
       carry tx_sof. The next pair with tx_sof after them opens the next frame.
   * - Standby
     - The frame in progress is abandoned at entry.
     - Output resumes with the next frame that the receiver takes after rx_hold falls.
   * - rst_n
     - Every domain is reset. Input starts with the first frame whose rx_vs comes at least three
       clk_rx cycles after rx_hold falls.
     - Output starts with the first frame taken.

The restart test (clk_rx, clk_tx and standby stopped 8 times each at random phase) and the reset
tests pass in RTL simulation. Every testbench run also passed on the synthesized netlist and on
the final netlist of the delivered layout (sign-off ``gatesim``).

Scan
----

The block has eight scan chains. Chain i runs from scan_in[i] to scan_out[i]. The chip's test clock
drives clk_core, clk_rx and clk_tx at 20 MHz (50 ns), and the clk_cfg pin forwards it, since the
divider is bypassed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - In scan test
   * - test_mode
     - 1 for the whole test. It bypasses the clock divider, replaces every reset synchronizer's output
       by rst_n and blocks rx_hold, so that shifting never clears a flop.
   * - scan_en
     - 1 to shift, 0 to capture. It is also the test enable of the curve-table clock gates.
   * - scan_in[7:0], scan_out[7:0]
     - Chain ends. Each port has 25.0 ns each way against the test clock.
   * - clk_core, clk_rx, clk_tx
     - The chip's test clock
   * - clk_cfg
     - Output, the test clock forwarded
   * - rst_n
     - Held high while you shift

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value and run
   * - Chain lengths
     - 1,660 or 1,661 flops, a spread of 0.06% (placements of the runs of commits 1dfd2e3,
       0c1dc08, 767eb03 and 39d6543; release 1.0's netlist: 1,533 or 1,534)
   * - Lockup latches
     - 3 (same run)
   * - Shift simulation through every chain
     - ``make check-scan`` shifts the hand-off netlist, which the views stage writes from ``7_eco``.
       On that netlist of the run of commit 2bbcd31, every chain shifts (``make signoff`` of
       commit 060eedf).

The stitch (``flow/scripts/stitch.tcl``) orders the flops by clock domain from west to east and cuts
the sequence into eight balanced chains. Wherever a chain passes into another domain a lockup latch
(``sky130_fd_sc_hd__dlxtn_1``, open while the launching clock is low) holds the bit. There are
three such joins among the four domains, one of them from clk_rx to clk_cfg. No chain ends on a
synchronizer's first stage, and the last chain ends on the second stage of a clk_tx synchronizer.

In functional operation hold test_mode and scan_en low and scan_in steady, and ignore scan_out. Do
not write curve knots over AXI4-Lite with test_mode high, because half of such writes are lost
(design review, section Curve tables on clk_core, case C4).

Power
-----

The block has one supply, VDD, returned on VSS, both on the met5 pins. The figures below come from
sign-off's ``power`` and ``ir`` checks on the ``7_eco`` of the run of 0c1dc08 (``make signoff`` of
commit fe5877c), an earlier layout. On the delivered layout both checks pass in ``make signoff``
of 060eedf, whose IR check reads a worst drop of 1.26 mV (0.079%) on VDD and 1.21 mV on VSS at 197.8 mW; its power split is not copied here. The power is that of the workload simulated
on the final netlist with its parasitics, at ss_100C_1v60, with 8 mW charged to each SRAM macro. It
rests on the SRAM's typical-only model and leaves out glitch power, so the figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 36

   * - Rail
     - Power (estimate)
     - Static drop in the block (estimate)
     - Share of the 3% left to your grid, down to the met5 pins
   * - VDD
     - 202.9 mW, about 127 mA at 1.60 V
     - 0.079% (about 1.3 mV)
     - 2.92% (about 46.7 mV)
   * - VSS
     - returns the same current
     - 0.079% (about 1.3 mV)
     - 2.92% (about 46.7 mV)

The static IR drop limit of 3% per rail covers the whole path from the chip's supply to the cells,
and the drops of the two levels add, so your grid may drop at most 3% less the block's own drop on
each rail. Sign-off fed VDD over its 63 met5 pin shapes and VSS over its 66, so the drop along
a strap, from the end where your grid joins it towards the middle of the block, is not in the
block's 0.079%. With the straps joined only at their west and east ends, as planned, that drop comes
out of your share, and no figure for it is recorded yet. Sign-off's power check splits the total
into 92.6 mW internal, 37.3 mW switching and 0.9 mW leakage power of the cells, and 113.2 mW for the
macros.

Known limits
------------

The block is not signed off. The figures here come from the ``7_eco`` of the run of 2bbcd31
(``make signoff`` of commit 060eedf; run record Layout of the mended RTL, section Run of 39d6543 and
the clock-step mend), whose sign-off verdict and open items are in the README. These open items
affect integration.

* Setup misses by 1.377 ns at ss inside the block (64 endpoints), and hold by 0.139 ns at ss, 0.162 ns at tt and 0.123 ns at ff on scan-data pins of the degamma knot registers. Recovery and removal are met at every corner in both modes.
* Slew exceeds 1 ns on 207 pins at ss and 5 at tt, and capacitance its limit on 5 pins at ss.
* clk_core's insertion is 5.015 ns at ss against the 3.5 ns that the port budgets assume, and
  its skew 1.170 ns; clk_cfg's insertion is 4.330 ns against 4.0 ns. clk_rx and clk_tx
  meet their limits. Sign-off's clock check (clock pin slew and port registers) passes.
* 1,057 nets break the antenna rule.
* The layout routes clean in sign-off's routing, DRC and LVS checks, but these ran with the SRAMs
  as black boxes and DRC without the density check, so your chip-level DRC and LVS are the first to
  include the SRAM layout.
* The SRAMs have a typical Liberty only, used at every corner with a 10% derate on their timing.
  Every timing figure of a path through a macro, the models at ss and ff wherever a macro lies on a
  path, and the power and IR drop figures are estimates.
* The drop along the met5 straps from their ends is not recorded yet.
