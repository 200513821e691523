Integrating Baselard-PCP
========================

Baselard-PCP is delivered as a hard block for the chip's top level. This page tells you what you get,
how to place and connect it, and what the top level must provide.

Views
-----

``make views`` writes the views below into build/flow/views from the timing ECO's database, and
``make gds`` writes build/flow/7_eco.gds. No layout of the current commit has been routed yet, so
none of them has been built from it; this section lists what the hand-off will hold. The GDS
carries the SRAM layout merged in, so the top references no SRAM cell of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - 7_eco.gds
     - Layout for the chip's GDS merge, from the timing ECO's database
   * - baselard_pcp.lef
     - Abstract for placement and routing at the top
   * - baselard_pcp_ss_100C_1v60.lib, baselard_pcp_ff_n40C_1v95.lib, baselard_pcp_tt_025C_1v80.lib
     - Timing models, each written in a session with that corner alone
   * - baselard_pcp.v
     - Final netlist, without fill, decap and tap cells
   * - baselard_pcp_physical.v
     - Final netlist with every physical cell, for LVS at the top
   * - baselard_pcp_ss_100C_1v60.spef, baselard_pcp_ff_n40C_1v95.spef, baselard_pcp_tt_025C_1v80.spef
     - Parasitics for flat timing at the top, extracted with the kit's calibre rules (max, min and
       nominal) as sign-off extracts them
   * - baselard_pcp_func.sdc, baselard_pcp_shift.sdc
     - Block constraints by mode
   * - baselard_pcp_pins.csv
     - Pin order along the south edge

The timing models are written from the func constraints without their input driving cell, so that
your top's own drivers are not counted twice, and with the corner's extracted wires. You can run
``make check-model`` to compare each model with the block: at each corner it times the model at a
one-instance top and the routed netlist with that corner's SPEF under the same constraints, and
compares the setup and hold slack at every input, the clock-to-output at every output and the
insertion at each clock pin. Each difference may be at most 3% of its clock's period (0.36 ns at
clk_core), because the model leaves out the 5% derates on its checks and clock tree. On the views of
the last routed layout the check failed: those models had no wire delay (since fixed), and the
models carry no arcs for the clk_cfg domain, since clk_cfg is generated inside the block, so the
AXI4-Lite ports must be timed flat, with the netlist and SPEF, until that is solved.

Timing figures that involve the SRAMs rest on their typical Liberty with a 10% derate, so they are
estimates.

Placement and pins
------------------

Every pin is on the south edge. From west to east the groups are the input pixels, control and test,
AXI4-Lite and the output pixels, each in its neighbour's bit order. Place the block with its south edge
facing the receiver, the host bus and the transmitter.

Clocks
------

Drive clk_core from the chip PLL at 82.5 MHz. clk_cfg is an output: it is clk_core divided by two and
must clock the AXI4-Lite master, so that the master runs in phase with the slave and stops with it in
standby. clk_rx and clk_tx come from the PHYs and are asynchronous to clk_core. The I/O budgets assume
an insertion delay of at most 3.5 ns in every domain and 4.0 ns for clk_cfg from clk_core's pin.
At the tree stage of commit f2b48ba, with wire values fitted to sign-off's extraction, the
insertion at ss_100C_1v60 is 4.05 ns on clk_core, 3.90 ns on clk_cfg, 3.59 ns on clk_rx and 3.41 ns
on clk_tx (1.47, 1.39, 1.32 and 1.27 ns at ff_n40C_1v95), so clk_core misses its limit. clk_rx and
clk_tx are delayed at their roots to clk_core's insertion, so that one test clock serves all four in
scan shift. Balance the chip's clocks to the insertion that the timing models give, whose port timing
counts from the mean arrival at the port registers.

In scan shift, drive the chip's test clock into clk_core, clk_rx and clk_tx, with test_mode and scan_en
high. clk_cfg then follows clk_core.

stby_ack leaves the block from a clk_core register with an output budget of 6.0 ns, half a period,
since the chip's clock controller samples it on clk_core. The requirements give it no figure of its
own.

Reset and standby
-----------------

rst_n can assert at any time, with or without clocks, and must stay low for at least 50 ns. The block
releases each domain itself. For standby, raise stby_req and wait for stby_ack before you stop
clk_core. Restart clk_core before you lower stby_req.

Power
-----

The met5 straps are the block's supply pins (vccd1 and vssd1), to be joined by the chip's grid at their
west and east ends. The block's static IR drop limit is 3% per rail with 8 mW per SRAM macro. The chip
grid's drop adds to it, so the chip's budget must leave that share to the block.
