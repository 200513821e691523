Derived outline and first placement
===================================

The plan's first outline (2,489 x 1,556 um) was sized for 0.5 mm2 of logic. The synthesized netlist
has 118,896 cells and 0.97 mm2 of standard cells, so global placement stopped at once::

   [INFO GPL-0019] Utilization:                   183.900 %
   [ERROR GPL-0301] Utilization 183.900 % exceeds 100%.

Fix
---

The floorplan script now derives the outline from the synthesized netlist. It counts each flop with
the area of the scan flop that replaces it, adds the taps' share of the rows, and sizes the core for
45% at 1.6:1 with the same macro arrangement, as the specification's Floorplan section describes. A
first version counted each flop as the scan flop of the same name (sdfrtp for dfrtp), while scan
replacement picks sdfrbp and sedfxbp, and the check read 45.6%. With the replacement's own choices it
reads 44.9%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First outline
     - Derived outline
   * - Outline (um)
     - 2,489 x 1,556
     - 2,895.7 x 1,811.5
   * - Column channels (um)
     - 190
     - 393
   * - South band, aging channel, upper channel (um)
     - 116, 100, 60
     - 225.9, 190.7, 114.5
   * - Utilization at the floorplan
     - 183.9% (placer's figure)
     - 44.9%
   * - Utilization after placement
     - not placed
     - 50.1%

Global placement
----------------

Timing-driven global placement was tried first with three updates in place of the stock six. Its
first update spent 7.5 minutes in repair_design (3,979 buffers), about 10 minutes in slack estimation
and had shown no progress after 3 more minutes of rebuffering on 116,111 pins, 22 minutes in all on
8 threads, so the run was stopped. Global placement now runs routability-driven only, and repair
follows it. Its stages took 153 s of global placement, 512 s of repair_design (5,437 buffers, 4,157
cells resized) and 4 s of detailed placement, 686 s for the stage. The placer's own congestion
estimate stayed at 1.23, above its target, with 49% of its tiles over capacity.

Timing after placement
----------------------

Ideal clocks, placement parasitics, from ``make report``::

   clk_core  ss_100C_1v60  max  WNS   -3.813 ns  TNS   -959.859 ns  failing 805
   clk_cfg   ss_100C_1v60  max  WNS    4.711 ns  TNS      0.000 ns  failing 0
   clk_rx    ss_100C_1v60  max  WNS    5.846 ns  TNS      0.000 ns  failing 0
   clk_tx    ss_100C_1v60  max  WNS    2.225 ns  TNS      0.000 ns  failing 0
   clk_rx    ff_n40C_1v95  min  WNS    0.046 ns  TNS      0.000 ns  failing 0

Every failing endpoint is in clk_core. The 805 fall into the per-pixel arithmetic: the chroma gain
from the register bank into white extraction (144 endpoints, -3.81 ns), white extraction itself (95,
-3.43 ns), degamma into white extraction (24, -3.49 ns), the host read data from the SRAMs of the
demura unit (79, -3.20 ns), and the regamma and degamma evaluators (463, -2.41 ns at worst). Five
full-adder levels at 1.1 to 1.7 ns each, behind a partial-product stage and ahead of a carry-propagate
adder, do not fit one cycle at ss_100C_1v60. The placed design also has 550 slew violations of the 1.0
ns limit, the worst on full-adder outputs (2.24 ns).

Sign-off before routing
-----------------------

``signoff run signoff/baselard_pcp.toml --early build/flow/3_place.odb`` gave SIGNOFF PARTIAL with
lock, placement, exceptions, constrained and sdc passing, and 24,898 scan pins not yet driven, which
an early run allows. ``make check-floorplan`` passed. Routing, the clock tree and timing repair were
not run.
