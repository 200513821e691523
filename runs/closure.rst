First run on the trimmed netlist
================================

``make signoff`` ran on the content of commit f169cc7: the trimmed carry-save trees, the curve
tables on clk_core, the fitted wire values, the planned clk_core tree and the repairs at global
routing. It was stopped during the repairs at global routing, because the global route overflowed
and detailed routing on it would not have converged in the time left. No layout of this netlist has
been routed or signed off.

Synthesis and floorplan
-----------------------

Synthesis gave 100,043 cells (116,669 before). The floorplan derives the outline from the cell area
at 45% starting utilization, so it shrank from 2,953.7 x 1,778.9 um to 2,953.7 x 1,653.8 um
(4.885 mm2, against the goal of 5.26 mm2 at most). The SRAM rows keep their height, so the logic
band below them lost 15% of its height, from 813.6 um to 689.4 um.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Global placement
     - Result
   * - density 0.55, routability-driven (the setting of ce86593)
     - legalization failed on 75 FIFO storage flops (DPL-0036); GPL-1004 gives 0.60 as the
       smallest feasible density, and routability inflation raised the target to 0.90
   * - density 0.62
     - legalization failed the same way (DPL-0036)
   * - density 0.62, routability inflation capped at 0.75 (kept)
     - legal; worst setup slack -0.397 ns after the setup repair, HPWL 5.52 m

The HPWL is 13% above the 4.90 m of the previous netlist on the larger outline, although the netlist
has 14% fewer cells. The cause was not found in this run.

Clock tree
----------

The tree stage built the planned clk_core tree (``runs/clock_tree.rst``). After the tree the worst
setup slack was -2.445 ns and hold -1.735 ns; the repairs left -0.583 ns and -0.522 ns in the
functional mode, and the shift-mode session took hold from -2.469 ns to -0.038 ns in 17 s. clk_cfg
meets its insertion limit (3.976 ns at ss) for the first time; clk_core does not (5.661 ns, skew
1.878 ns).

Global routing
--------------

Global routing ran its 50 congestion iterations in 4,331 s and ended with overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            455923        368904           80.91%            71 /  3 / 42548
   met2            471407        407151           86.37%             3 / 92 / 54151
   met3            410542        294224           71.67%            56 /  3 / 30485
   met4            256826        134112           52.22%             4 / 13 / 12475
   Total          1594698       1204391           75.52%            134 / 111 / 139659
   [INFO GRT-0018] Total wirelength: 11731759 um

The same router stopped after five congestion iterations on the database before the shift-mode
repair gave 50,768 overflow units and 9.48 m of wire, so the later iterations made the total worse
rather than better. The ce86593 layout had no overflow at 45.75% usage and 7.92 m of wire. With the routed estimate the
worst setup slack was -13.283 ns before repair, from the detours. The overflow of the congestion
report, summed in squares of 300 um (columns west to east, rows from the south edge), lies in the
south-east, where the regamma evaluators, the output FIFO and the output pixel pins stand::

   y 900-1200      0     0    71   348   361   372   489   719   757   363
   y 600-900      25    34   795   663   938   812  1026  3757  2588   643
   y 300-600     622  1085   803   108   372    62    31  7615  5772  3293
   y 0-300      1626   539  2360   404   556     0     0 10327 15461 21834

15,343 of the 87,631 overflow units in the report lie on edges with no capacity, over the SRAMs.

Lower inflation cap
-------------------

The placement was repeated with routability inflation capped at 0.66, followed by the tree stage and
a global route of five congestion iterations on the tree stage's functional database. A cap of 0.62
gave the identical placement (the same HPWL to the micron), so the inflation stops below 0.66.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Inflation cap
     - HPWL after placement
     - Setup after placement / after the tree (ns)
     - Global route, five iterations
   * - 0.75
     - 5.52 m
     - -0.397 / -0.583
     - 50,768 overflow units, 9.48 m of wire
   * - 0.66 (kept)
     - 4.79 m
     - -0.002 / -0.294
     - 14,739 overflow units, 8.49 m of wire

With the cap at 0.75 the inflation packed the east end of the band, which also lengthened the wires
there. The cap is now 0.66 in the placement script, and ``runs/placed.png`` shows that placement
(drawn by ``scripts/layout_picture.py`` from a DEF written of its database). A global route of 50 iterations on the 0.66
placement, with the flow's layer adjustments, did not clear the overflow; it grew again::

   met1            454542        317383           69.82%            13 /  2 / 8843
   met2            471407        340454           72.22%            3 / 13 / 13006
   met3            410542        260802           63.53%            18 /  2 / 10523
   met4            256826        116240           45.26%             2 /  7 / 3927
   Total          1593317       1034879           64.95%            36 / 24 / 36299
   [INFO GRT-0018] Total wirelength: 10091305 um

On both placements the router's extra iterations made the total overflow worse than it was after
five, so more iterations are no cure here.

What follows
------------

Spread the east end of the band further before routing: a density screen over the south-east, or
part of the regamma evaluators moved west, judged by the overflow of a short global route. The outline itself
is the derived one and is not enlarged.

Second run on the trimmed netlist
=================================

``make signoff`` ran again on the trimmed netlist (RTL of commit 7409042) with the narrower channels
and the three placement screens of ``runs/routability.rst`` and the tree of ``runs/clock_tree.rst``.
The flow scripts are those of commit 15022de. The tree stage was run four times on the same placement
while its balancing was mended, and global routing three times while its repairs were taken out, as
below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Stage
     - Result
   * - Placement
     - GPL-1004 minimum feasible density 0.59, HPWL 4.66 m, placed setup -0.177 ns, hold +0.048 ns,
       3.62 mm2 with the macros
   * - Tree (first version)
     - delay ahead of a buffer that repair had put on the east source wire moved a quarter 2.6 ns
       late, and registers of the gates' trees on nets that also drive buffers stayed 1.1 ns
       early: clk_core skew 1.294 ns at ss. Both fixed in the script
   * - Tree (kept)
     - clk_core 4.052 ns insertion and 0.227 ns skew at ss; setup -0.116 ns and hold -0.538 ns in
       func after repair (hold on u_axi/cfg_rdata[4]); 714 shift-mode hold buffers
   * - Global route on that tree
     - 3,887 overflow units after 15 iterations (9.07 m of wire); routed estimate -6.995 ns, on
       the input FIFO's read paths through four 1.2 to 1.5 ns delay cells that shift-mode hold
       repair had added, because clk_rx reached its registers 2.2 ns before clk_core under the one
       test clock. repair_design on incrementally rerouted guides had not ended its first pass after
       50 minutes and was stopped
   * - Tree with clk_rx and clk_tx delayed
     - clkbuf_2 chains of 9 and 10 stages ahead of their sources: clk_rx 3.585 ns and clk_tx
       3.405 ns at ss (clk_rx 0.085 ns over its 3.5 ns limit, since the first stage, driven by
       the port, is slower than the 0.17 ns counted); 156 shift-mode hold buffers
   * - Global route on that tree
     - 3,891 overflow units after 15 iterations (9.07 m); routed estimate -3.969 ns setup,
       -1.679 ns hold, 3,381 slew violations. repair_timing had not ended its first pass after 15
       minutes and was stopped, and then repair_antennas (4,585 diodes and 625 jumpers in its first
       round) had not ended its incremental reroute of 6,146 nets after 18 minutes. The stage now
       only routes and reports, and detailed routing starts from its guides

The clock check at ``4_cts.odb`` of the kept run:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Insertion at ss / ff (ns)
     - Skew at ss / ff (ns)
     - Limit
   * - clk_core
     - 4.052 / 1.473
     - 0.227 / 0.097
     - 3.5, skew 0.6
   * - clk_cfg
     - 3.900 / 1.385
     - 0.048 / 0.022
     - 4.0 from clk_core's pin
   * - clk_rx
     - 3.585 / 1.318
     - 0.106 / 0.041
     - 3.5
   * - clk_tx
     - 3.405 / 1.266
     - 0.252 / 0.108
     - 3.5

The global route of the kept run ended (``build/flow/logs/grt.log``)::

   met1            453268        310676           68.54%             5 /  1 / 1079
   met2            467422        311438           66.63%             1 /  4 / 936
   met3            410597        263127           64.08%             4 /  1 / 1452
   met4            254497         85670           33.66%             1 /  4 / 424
   Total          1585784        970911           61.23%            11 / 10 / 3891

``runs/placed.png`` draws this run's placement (``3_place.odb`` written out as DEF and drawn by
``scripts/layout_picture.py``).

Detailed routing started from the guides at 01:50 on 14 threads. The violations after each
iteration of the routing stage were::

   iteration 0   171,448
   iteration 1   144,908
   iteration 2   137,489
   iteration 3    75,054
   iteration 4    69,204 at 50% of the iteration, 73 minutes in

Iteration 0 of the ce86593 layout, on a global route without overflow, ended far lower and its six
iterations left 875. The run was still in its routing stage when this record was written, with the
routing repair stage (20 more iterations), the timing ECO, the GDS, the views and sign-off after it,
so no routed figure of this netlist stands yet. The 3,891 overflow units of the global route and
the band's density after repair set the start: a second round of screens from this run's congestion
map, and global-route layer adjustments that leave the detailed router room on met1 and met2, are
the next steps.

Third run: taller band and reset trees
======================================

``make signoff`` ran on a clean checkout of commit abd529c, with ``build/`` holding the synthesis of
the same RTL (its stage stamp matched, so synthesis was kept). Against the second run it changes the
floorplan (43% utilization, band 765.3 um, ``runs/routability.rst``), places at the uniform density,
builds a tree of buffers under each reset synchronizer at placement, and times each stage of the
clk_rx and clk_tx delay chains as it goes in.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Stage
     - Result
   * - Floorplan
     - 2,953.7 x 1,689.1 um (4.989 mm2), band 765.3 um, 43.0% utilization
   * - Placement
     - uniform density 0.560, routability cap 0.600; reset trees of 477 buffers to 2,754 pins
       (rst_core_n), 25 to 203 (rst_cfg_n), 9 to 34 (rst_rx_n) and 5 to 29 (rst_tx_n); HPWL
       5.18 m after the scan stitch; placed setup -0.011 ns, hold +0.048 ns, 3.63 mm2 with the
       macros
   * - Tree
     - 4,131 balance buffers; clk_rx 9 and clk_tx 10 delay stages, which the script's own estimate
       put at 3.326 and 3.300 ns against 3.400 ns; setup -0.052 ns and hold -0.514 ns in func after
       repair; shift-mode hold from -0.361 to +0.100 ns
   * - Global route
     - 965 overflow units after 15 iterations, 8.77 m of wire, 57.31% usage; routed estimate
       -3.275 ns setup, -0.915 ns hold, 3,213 slew violations

The clock check at ``4_cts.odb``:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Insertion at ss / ff (ns)
     - Skew at ss / ff (ns)
     - Limit
   * - clk_core
     - 4.252 / 1.553
     - 0.248 / 0.113
     - 3.5, skew 0.6
   * - clk_cfg
     - 3.821 / 1.360
     - 0.055 / 0.022
     - 4.0 from clk_core's pin
   * - clk_rx
     - 3.791 / 1.391
     - 0.431 / 0.162
     - 3.5
   * - clk_tx
     - 3.451 / 1.285
     - 0.299 / 0.128
     - 3.5

The clock check reads clk_rx 0.465 ns later than the tree script's own estimate right after the
chain went in, and clk_tx 0.151 ns later. The script inserts every stage on the source buffer's
site and times it there, and legalization then spreads the nine clkbuf_2 over about 40 um in no
order, so each stage drives a wire of 10 to 30 um. Timed in the stage's own session on
``4_1_cts_func.odb``, clk_rx reads 3.791 ns as placed and 3.326 ns with the nine stages moved back
onto the source's site, which accounts for the whole difference. clk_rx is 0.291 ns over its limit,
against 0.085 ns in the second run. The tree script now legalizes each stage before it times it
(commit after this run). Run alone on this run's ``3_place.odb``, it put 8 stages ahead of clk_rx
and 9 ahead of clk_tx, and the clock check on its ``4_1_cts_func.odb`` read clk_rx 3.325 ns and clk_tx
3.279 ns at ss, both under the limit, with clk_core and clk_cfg unchanged (4.252 and 3.820 ns). That
tree has not been routed.

The global route ended (``build/flow/logs/grt.log``)::

   met1            476671        309559           64.94%             4 /  0 / 183
   met2            492507        300943           61.10%             1 /  2 / 141
   met3            428967        258390           60.24%             3 /  0 / 531
   met4            268047         85947           32.06%             1 /  2 / 110
   Total          1666192        954839           57.31%             9 /  4 / 965

Detailed routing began from the guides on 14 threads. The routing stage's six iterations took
4,890 s with pin access, and the routing repair stage went on from their wires. Violations after
each iteration, against the second run and the untrimmed netlist's layout of commit ce86593::

   iteration            0        1        2        3       4       5
   ce86593        118,248   78,521   74,859   20,740   5,500   1,924
   15022de        171,448  144,908  137,489   75,054       -       -
   this run       145,208  118,583  109,639   27,072  17,745  12,834

Most of the violations are met1 shorts (71,803 of 109,640 after iteration 2), where the global
route plans 65% of met1's adjusted resource and the cells' pin access takes more of it.

The routing repair stage went on from these wires (12,833, 12,837, 12,832, 10,155, 8,494 and
6,947 after its first six iterations) and then stopped::

   [ERROR DRT-1231] Pin u_degamma/g_colour\[0\].u_table.knot_base\[16\]$_DFFE_PN0P_/RESET_B does not have access point
   Error: repair_route.tcl, 26 DRT-1231

``make signoff`` ended there, 102 minutes after the routing stage began. The router's second pass
on routed wires had lost every access point of one reset pin. The repair stage now takes such pins
from its log, destroys their nets' wires and routes again, and keeps the pins for a rerun on the
same database (commit 0784db5). It was run again on the same ``6_final.odb`` with that pin's net
cleared first.

While it ran, the routing stage's database ``6_final`` (12,834 router violations) was judged
beside it, since the timing ECO, the GDS of ``7_eco``, its views and sign-off could not all finish
in the time left:

- ``signoff run -D stage=6_final`` on a GDS streamed from ``6_final.def`` by ``flow/scripts/gds.py``
  (``runs/signoff_6_final.rst``);
- ``flow/scripts/views.tcl`` on ``6_final`` for each corner, and ``scripts/model_check`` on those
  views;
- the clock check on ``6_final`` with those views' SPEF.

The clock check on ``6_final`` with its own calibre extraction:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Insertion at ss / ff (ns)
     - Skew at ss / ff (ns)
     - At ``4_cts``, ss (ns)
   * - clk_core
     - 5.763 / 2.061
     - 1.533 / 0.570
     - 4.252, skew 0.248
   * - clk_cfg
     - 3.971 / 1.402
     - 0.045 / 0.020
     - 3.821
   * - clk_rx
     - 3.595 / 1.330
     - 0.418 / 0.159
     - 3.791
   * - clk_tx
     - 3.400 / 1.259
     - 0.279 / 0.116
     - 3.451

clk_core gains 1.5 ns of insertion and 1.3 ns of skew between the tree stage and the routed layout.
The tree stage times its wires from the placement with values fitted to sign-off's extraction, so
the difference lies in the routed clock wires themselves.

Traced afterwards on the same two databases, at ss with the views' SPEF against the placement
estimate, along the path to the latest clk_core sink (the clock pin of u_stress/u_aging_r's SRAM),
and by the wire lengths in ``6_final.def`` and the guides in ``5_1_grt.odb``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Net of clk_core's trunk
     - Load at ``4_cts`` (fF)
     - Load routed (fF)
     - Routed wire (um)
   * - clk_core_level1_0 (HPWL 905 um)
     - 294
     - 654
     - 2,843 (met3 1,691, met4 1,124)
   * - clk_core_level2_0_1
     - 218
     - 523
     - 2,321
   * - clk_core_group_3
     - 259
     - 489
     - not read

The level-1 net's guides already run 2,208 um on met3 and 1,332 um on met4, so the detour is the
global router's: the clock nets may use only met3 and met4, and the trunk from the pin to the west
half crosses the degamma curve tables, where met3 overflowed. On clkbuf_16 drivers the doubled
loads slow each trunk stage from about 0.6 to 1.0 to 1.2 ns, with slews of 0.8 to 1.0 ns. The
leaf stages are unchanged (62 against 67 fF). The fix lies in the congestion that the trunk crosses
and in repeaters on the trunk, neither of which this run had.

The worst setup path of the sign-off (-3.183 ns at ss) is not a clock fault: launch and capture
arrive at 4.27 and 4.64 ns. It runs from a degamma knot register through the knot comparison,
where a nand2_4 drives 607 fF at 2.46 ns of slew and an inv_2 drives 499 fF at 3.62 ns (3.40 ns
of delay). The placement estimate at ``4_cts`` gave the same two nets about 0.2 and 0.1 pF (read to
one decimal), so their routed loads are three to five times the estimate. Both drivers stand at
x = 410 to 422 um in the strip under the aging-gain bank; where their wires ran was not traced.
These are slew misses that the timing ECO repairs on the routed layout, which had not run
on this layout.

The model check on the views of ``6_final``: the pixel ports' setup and hold and every clock-to-output
now agree with the block within the 3% tolerance at all three corners (worst hold difference
+0.247 ns at rx_hs, worst clock-to-output -0.190 ns at stby_ack, at ss). It still fails on the 109
AXI4-Lite ports, which have no model figure, on the setup of rst_n, rx_lock and stby_req (+3.5 to
+4.7 ns at ss, the capture insertion folded in), on the clk_cfg output's latency (0 in the model,
3.252 ns in the block at ss) and on clk_core's latency (5.008 ns in the model against 5.760 ns).

The routing repair stage, run again on ``6_final`` with the failing pin's net cleared first
(``[stage] 1 nets cleared for pins without access points``), passed the iteration where it had
stopped and went on::

   iteration   0       1       2       3       4      5      6      7      8      9      10     11     12     13
   violations  12,869  12,856  12,835  10,357  8,750  7,337  6,433  5,890  5,393  4,519  2,310  1,684  1,275  1,096

The iterations grew longer as the violations fell into the congested regions (32 minutes for
iteration 11 and 19 for iteration 12, with two or three of the 14 threads busy), and the stage's
twenty iterations could not end before this session's results had to be recorded. It was stopped
20 minutes into iteration 14, so no ``6_2_route`` database of this netlist exists, and the timing ECO, its GDS,
views and sign-off were not run. The views committed under ``views/`` are those of ``6_final``.

Fourth run: screens over the curve tables
=========================================

The run of commit b1c5563's flow scripts started from the synthesis, floorplan, scan and power grid
of the third run (their inputs are unchanged) and ran placement, the tree, global routing and
detailed routing stage by stage with the Makefile's commands. Against the third run it changes the
placement screens and the routing stage's iterations, and builds the clk_rx and clk_tx chains with
the legalization of commit 859327e.

Where the third run's violations lay
------------------------------------

In 100 um bins, the 12,834 violations of the third run's ``6_final`` and the 965 overflow units of
its global route lay in two places: the degamma curve tables east of the aging-gain bank (x = 600 to
1,100 um, y below 300 um, up to 1,233 violations a bin, 5,561 with a degamma net) and the regamma
tables (x = 1,700 to 2,100 um, y = 100 to 500 um, 5,087 with a regamma net). 9,995 were met1 shorts
and spacing, 2,548 on met2. The cells there are the tables' knot registers (sdfrbp_1), the mux trees
that read them, and the gated table clocks' trees with their delay chains (476 clkbuf_2 in the
degamma box against 226 in a box of the same size at x = 1,300 to 1,700 um), and their density was no
higher than elsewhere (50 to 57% against 55 to 67%). The wires, not the cells, fill those regions.

Stronger global-route adjustments
---------------------------------

On the third run's tree the flow's global route was run with the adjustments that served another
flat sky130 block:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Adjustment on met1, met2, met3, met4
     - Usage
     - Overflow
   * - 0.25, 0.20, 0.05, 0.05 (the flow's)
     - 57.31%
     - 965
   * - 0.45, 0.30, 0.10, 0.10
     - 68.09%
     - 21,191
   * - 0.60, 0.45, 0.20, 0.15
     - 82.55%
     - 91,193

The band has no spare horizontal resource to give: met1 and met3 carry 63% of both together, and
the adjustments stay as they were.

Screens
-------

Each placement below ran placement, the tree and the global route of the flow from the same power
grid. A screen takes roughly its share of the placer's density in its box: with 65 and 70, the
density over the curve tables fell from 39 to 60% to 25 to 51% of the rows in 100 um bins, while the
uniform density of the rest rose from 0.560 to 0.590. (The third run's record in
``runs/routability.rst`` says that the 80 to 88% screens no longer bound at 0.56; its own placement
had 50 to 57% over the degamma tables against 55 to 67% round them, so they did bind, a little.)

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Placement
     - Global route usage
     - Overflow
     - Routed estimate setup (ns)
     - Tree-stage setup (ns)
   * - the third run's screens, this run's tree script
     - 57.19%
     - 1,159
     - -2.815
     - -0.052
   * - degamma tables 65, regamma tables 70 (kept)
     - 57.89%
     - 728
     - -2.473
     - -0.112
   * - kept screens, and 70 on the strip under the aging-gain bank and 80 on its east mouth
     - 61.75%
     - 7,754
     - not read
     - not read

The kept screens cleared the regamma overflow and halved the degamma one. What remains stands at
the degamma tables' west edge (about 165 units) and in the column gaps between the macros (about
330, on the nets to the upper row). Screening the strip under the aging-gain bank as well pushed
its cells east of the screens, where x = 1,100 to 1,500 um overflowed by up to 588 units a bin: the
band has no room to spare, and the screens only move its wires.

Stress banks beside the band
----------------------------

The floorplan puts the four stress banks in the upper row and the four demura banks in the row next
to the band. A probe swapped the rows (stress banks R0 next to the band, demura banks R0 above, the
aging-gain bank unchanged) with the kept screens, and ran floorplan, placement, the tree and the
global route. Figures at ss with the placement's wire estimate at ``4_cts``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Stress banks in the upper row (kept)
     - Stress banks next to the band
   * - Worst setup slack after the tree's repair
     - -0.112 ns
     - +0.027 ns
   * - Worst setup slack into a stress lane register
     - +1.194 ns (u_lane_r.read_data[1])
     - +0.883 ns (u_lane_b.write_sum[11])
   * - Worst setup slack into a stress bank's pins
     - +6.774 ns
     - +8.370 ns
   * - Latest clock arrival at a stress register
     - 4.120 ns
     - 4.405 ns
   * - clk_core balance buffers, latest leaf
     - 3,639, 4.072 ns
     - 4,822, 4.377 ns
   * - Global route usage, overflow
     - 57.89%, 728
     - 60.00%, 2,034
   * - Routed estimate setup
     - -2.473 ns
     - -2.703 ns

With the swap the global route, the clock at the stress registers and the stress lanes' registers
come out worse; the stress banks' own pins, which had slack to spare, gain 1.6 ns, and the design's
worst setup slack at the tree stage is better (where that path lies was not read). The floorplan
keeps the stress banks in the upper row.

Detailed routing
----------------

The routing stage ran on the kept placement's global route with the scripts of commit b1c5563 (up
to twenty iterations in one session) on 11 threads, beside the probes above. Violations after each
iteration, against the third run's:

.. code-block:: text

   iteration     0        1        2        3       4       5       6      7      8      9     10
   third run   157,828  118,591  109,640  49,013  27,072  17,745  12,834
   this run    152,720  107,822  103,642  41,061  19,319   9,837   6,015  4,382  3,069  2,259  1,076

   iteration    11   12   13   14   15   16   17   18   19   20
   this run    618  474  439  396  323  309  407  282  214  162

Iterations 0 to 3 took 16 to 20 minutes each, 4 to 10 four to nine, and 11 to 20 about twelve to
sixteen with one or two threads busy, as the violations gathered in a few regions; the stage took
13,486 s in all. The screens halved what the first seven iterations leave (6,015 against 12,834).
The 162 violations left in ``6_final`` are met1 shorts (59) and spacing (44), met2 (39) and met3
(20) shorts; 95 of them lie in one 250 um bin at the degamma screen's east edge (x = 1,000 to
1,250 um, y below 250 um) and 35 in the column gap between the two middle banks. 1,388 nets break
the antenna rule (``check_antennas``), as many as in the third run. The routing stage now stops
after iteration 10, so that its database is written about two hours in (commit de0e9b1); this run
had no database until its end, 3.7 hours in.

``runs/routed_fourth.png`` draws this run's ``6_final``.

Views, model check and clock check of this layout
-------------------------------------------------

``flow/scripts/views.tcl`` of commit 37d4056 wrote the views of this ``6_final`` (each corner in a
session of its own, with the calibre extraction), and ``views/`` now holds them. ``scripts/model_check``
on them passes at ss, tt and ff; the largest differences at ss are +0.333 ns in cfg_awvalid's setup
(limit 0.727 ns, clk_cfg's 3%), +0.198 ns in rx_pixel0[22]'s hold (limit 0.404 ns) and -0.223 ns in
clk_core's latency (limit 0.364 ns). The clock check with those views' SPEF:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Insertion at ss / ff (ns)
     - Skew at ss / ff (ns)
     - Third run's ``6_final``, ss (ns)
   * - clk_core
     - 5.074 / 1.832
     - 1.172 / 0.409
     - 5.763, skew 1.533
   * - clk_cfg
     - 4.444 / 1.560
     - 0.072 / 0.032
     - 3.971
   * - clk_rx
     - 3.180 / 1.179
     - 0.409 / 0.156
     - 3.595
   * - clk_tx
     - 3.433 / 1.301
     - 0.530 / 0.229
     - 3.400

At the tree stage of this run clk_core read 4.125 ns with 0.228 ns of skew, clk_cfg 3.885, clk_rx
3.309 and clk_tx 3.292 ns. The routed wires still add 0.95 ns to clk_core, 0.69 ns less than in the
third run, whose west trunk had the long detour; the routed clock paths of this run were not
traced. clk_cfg, which passed, now misses its 4.0 ns by 0.444 ns. clk_rx's chain, now legalized
before it is timed, passes at 3.180 ns.

Neither the routing repair, the timing ECO, the GDS nor sign-off ran on this layout before the
session's stop.

The west trunk net of clk_core, whose detour round the degamma tables' overflow had doubled its
load in the third run, took a shorter global route with the screens. Guide lengths on met3 and met4
(each gcell counted once, which overstates a straight wire by the guides' overlap):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Net
     - HPWL (um)
     - Guides, third run (um)
     - Guides, this run (um)
   * - clk_core_level1_0 (west)
     - 905 / 931
     - 3,540
     - 1,628
   * - clk_core_level1_1
     - 804 / 753
     - 1,504
     - 1,352
   * - clk_core_level1_2
     - 896 / 1,040
     - 1,318
     - 1,829
   * - clk_core_level1_3
     - 497 / 506
     - 566
     - 593
   * - all source, level-1, level-2 and group nets of clk_core
     - 41,646 / 40,032
     - 91,646
     - 83,676

Antennas on the guides
----------------------

One probe repaired antennas on the kept placement's global route, in one session after the flow's
global route, with ``repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30``:
``check_antennas`` found 1,285 nets over the rule on the guides (in 43 s), the repair put in 754
jumpers for 650 nets, then 5,251 diodes, and its incremental reroute of 5,867 nets stopped after
about 50 minutes with ``[ERROR GRT-0232] Routing congestion too high``. The global route that the
flow keeps leaves overflow (728 units), and the incremental reroute does not accept it. Antennas
stay with the timing ECO's routing step.

A second probe, on the content of commit 6281eec (the same placement and tree, rebuilt by ``make``),
added ``-allow_congestion``, so that the incremental reroute keeps the overflow it cannot remove, as
the global route itself does. ``global_route.tcl`` ran unchanged (172 s), and then
``repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion`` took
104 s in all:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Round
     - Nets over the rule (with the 30% margin)
     - Jumpers
     - Diodes
     - Nets routed again
   * - 1
     - 2,163, then 1,619 after the jumpers
     - 754 on 650 nets
     - 5,251
     - 5,867
   * - 2
     - 397, then 322
     - 92 on 90 nets
     - 1,357
     - 1,126
   * - 3
     - 120, then 99
     - 23 on 22 nets
     - 484
     - 241
   * - 4
     - 36
     - 0
     - 228
     - 66
   * - 5
     - 18
     - 0
     - 122
     - 23

``check_antennas`` then found 5 nets over the rule on the guides, without the margin. The 7,442
diodes took the estimated setup slack at global route from -2.473 ns to -2.605 ns and hold from
-0.785 ns to -0.760 ns, and ``check_placement`` found no fault after the detailed placer had
legalized them. This is the third way of repairing antennas that the project has
tried, after diodes on the routed wires in the routing stage (ce86593: the reroute began at 55,004
violations, ``runs/routing.rst``) and in the timing ECO with every cell locked (the fourth run:
146,304, ``runs/eco.rst``). Its detailed routing, the routing stage at 8 threads on a scratch copy,
reached 44,683 violations after iteration 3 and 19,403 after iteration 4 (the fourth run's routing
stage: 41,061 after iteration 3) and was then cut off when the machine stopped; no antenna count
after detailed routing exists for it, and the change is not in the flow.

With the fault of ``tests/cases/faults/liberty_arc_removed.tcl`` planted in a copy of these views
(tx_valid's clock-to-output arc cut from the ss model), the model check fails at ss with
``clock-to-output max tx_valid: no model figure (block 4.370)  FAIL`` and exits 1; tt and ff pass.

Timing of this layout before the ECO
------------------------------------

``signoff run --only slack,clocks,electrical -D stage=6_final`` on this run's ``6_final`` (7 minutes
at ``-j 6``; SIGNOFF PARTIAL, every other check not run), against the third run's full sign-off:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - This run's ``6_final``
     - Third run's ``6_final``
   * - Setup at ss, func
     - -1.770 ns, 225 endpoints, TNS -90.74 ns (u_input_fifo/rd_bin[1] to itself)
     - -3.183 ns, 267 endpoints, TNS -172.2 ns
   * - Hold, func
     - -0.327 ns at ss (5 endpoints), -0.287 ns at tt, -0.192 ns at ff (18), all into
       u_demura/capture_aging_gain[21]'s scan input
     - -0.760 ns at ss, -0.577 ns at tt, -0.384 ns at ff
   * - Hold, shift
     - -0.327 ns at ss; output hold -0.231 ns at ss (34 of 132 outputs), -0.120 ns at ff
     - -0.760 ns at ss; output hold -0.005 ns at ff
   * - Clock pin slew at tt
     - 510.9 ps at u_reset_tx/stage2, 1,523 of 12,270 pins over 150 ps
     - 279 ps, 1,667 pins
   * - Port register spread in shift at ss
     - 3.294 ns at the clock divider
     - 3.479 ns
   * - Slew over 1 ns at ss, capacitance
     - 3,323 pins (worst 3.621 ns in the degamma knot comparison), 62 pins (727.2 fF)
     - 4,004 pins, 87 pins

The routing repair stage then ran on this ``6_final`` for six iterations (``-droute_end_iter 5`` in
a scratch copy of the stage's script, 8 threads, 704 s): 160, 160, 145, 140, 140 and 140 violations,
written as ``6_2_route``. The timing ECO, the GDS and the full sign-off were not run before the
session's stop.

Antennas on the guides, routed through the ECO
----------------------------------------------

A trial put the repair on the guides into the global-route stage: after the global route,
``check_antennas``, ``repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
-allow_congestion``, ``check_antennas`` and ``check_placement``, with the tie cells' padding that
the stage already sets. It ran ``make eco`` and then ``make gds views`` in a scratch build that
took the release run's databases up to ``4_cts.odb`` (stamps equal, so the placement and the tree
are the release run's), on the scripts of commit 1bb6811 with this change alone, so every stage from
the global route ran under ``make``. The global route repeated the release run's (728 overflow
units, 281 s against 283 s), and the repair repeated the rounds of the probe above to the diode:
7,442 diodes and 869 jumpers in 213 s, 5 nets over the rule on the
guides.

The routing stage's detailed router, against the release run's, violations after each iteration:

========= ======= ======= ======= ====== ====== ====== ===== ===== ===== ===== =====
iteration 0       1       2       3      4      5      6     7     8     9     10
========= ======= ======= ======= ====== ====== ====== ===== ===== ===== ===== =====
release   152,720 107,822 103,642 41,061 19,319 9,837  6,015 4,382 3,069 2,259 1,076
trial     163,688 119,841 113,836 44,683 19,403 10,259 6,772 4,733 3,758 2,715 1,303
========= ======= ======= ======= ====== ====== ====== ===== ===== ===== ===== =====

It took 7,501 s (release 6,826 s). The diodes' pins cost the router about a fifth more violations
from iteration 5 on, and the repair stage left 1,228 against 847. The antennas:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Nets over the rule (``check_antennas``; sign-off's ``antenna`` for the last row)
     - Release run (1bb6811)
     - Trial
   * - on the guides, before and after the repair
     - 1,285, not repaired
     - 1,285, then 5
   * - after the routing stage's detailed route
     - 1,389
     - 449 (638 pins)
   * - after the repair stage
     - 1,392
     - 447
   * - after the ECO's reroute (1,860 and 1,856 cells changed, 4,132 and 4,149 nets routed again)
     - 1,316
     - 485
   * - sign-off ``antenna`` on ``7_eco``
     - 1,316 (worst ratio 1,543 on met3)
     - 485 (worst ratios 615 and 653 on met3, against 400)

The repair on the guides takes two thirds of the antenna nets off, and the detailed router's longer
wires bring back about 450 that the 30% margin did not cover. That is still more than the residue
of 100 that the ECO repairs, so no diode went in after the ECO. The ECO's routing step on this
layout left 1,523 violations after iteration 9 (counts 66,682, 20,513, 17,966, 8,212, 4,776, 3,168,
2,615, 2,309, 1,907, 1,523; the release run's 59,567 to 1,350), in 3,830 s against 2,994 s. Its
own timer read -0.296 ns of setup at ss after repair (release run -0.047 ns).
``runs/routed_antenna_trial.png`` draws the trial's ``7_eco.def`` (``scripts/layout_picture.py``).

``signoff run --only parasitics,slack,electrical,clocks,routing,antenna,drc,lvs`` on the trial's
``7_eco`` (8 cores; SIGNOFF PARTIAL, the other checks not run;
``runs/signoff_antenna_trial_excerpt.txt``), against the release run's full sign-off:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release run (1bb6811)
     - Trial
   * - antenna
     - 1,316 nets
     - 485 nets
   * - Setup at ss, func
     - -1.804 ns, 200 endpoints, TNS -133.8 ns
     - -3.344 ns, 267 endpoints, TNS -250.5 ns (the same start, u_regamma's knot_x[117])
   * - Hold, func, ss / tt / ff
     - -0.743 / -0.533 / -0.360 ns, scan-data pins in u_white
     - -0.984 / -0.665 / -0.414 ns, u_stress/write_addr[0]'s scan input
   * - Slew over 1 ns at ss / tt / ff; capacitance at ss
     - 1,075 / 160 / 66 pins; 32 pins
     - 1,501 / 276 / 190 pins (worst 4.686 ns on u_degamma/_23724_/A2); 27 pins
   * - Clock pin slew at tt; port registers in shift
     - 160.9 ps on 33 pins; 1.599 ns
     - 151.8 ps on 34 pins; 1.656 ns
   * - routing
     - 1,277 rule violations, 329 shorts
     - 1,471 rule violations (591 met1 shorts, 299 met2 shorts, 214 met1 spacing), 313 shorts
   * - Clock check at ss (``make check-clocks``, views' SPEF)
     - clk_core 5.520 ns, skew 1.572 ns; clk_cfg 4.596 ns;
       clk_tx 3.547 ns
     - clk_core 5.730 ns, skew 1.763 ns; clk_cfg 4.604 ns; clk_tx 3.714 ns, skew 0.610 ns
   * - drc, lvs
     - LVS: 81 shorts, 57 wires touching an SRAM's inner met1; DRC: 211 errors at the router's
       violations
     - LVS: 63 shorts (VDD and VSS joined at _39_ as before), 75 wires touching an SRAM's inner
       met1; DRC: 237 errors (135 m1.2, 72 m2.2, 15 m3.2, 5 m2.7, 4 m1.7, 2 m1.1, 2 m4.2, one
       ct.2, one npc.2)

The worst setup path is the release run's class: the ECO changed and rerouted knot_x[117]'s net,
which reads 190.1 fF (199.9 fF in the release run), and u_regamma/_22577_ drives 209.0 fF at a slew
of 1.71 ns, so the sdfrbp_1 and the nand2_2 take 2.52 ns and 1.41 ns. The repair on the guides
takes antennas from 1,316 to 485 nets, but its diodes add pins where the router was already short
of room, the ECO's reroute of 4,149 nets then ends with more violations, and the detours that
limit setup and slew grew. The flow keeps the release run's global-route stage; the trial's figures
stand here and in the antenna row of ``signoff/pending``. What would make this way pay is a larger
ratio margin or a second repair on the routed wires while the residue is near the 449 nets of the
routing stage, with the ECO's reroute routed on less congested capacity (``routability.rst``,
Screens moved to the degamma tables' east end, shows that screens alone do not give it).

Attempts by class
-----------------

Each class that the release run (``make signoff`` of commit 1bb6811, which repeats the layout of 4301d24) leaves open, the ways that the
project has tried against it, the best figure that any layout reached and what limits it now.
Figures name their run; the records hold the reports. The fourth run's ``6_final`` and
``6_2_route`` figures are sign-off's timing, clocks and electrical checks on that layout before any
ECO (section Timing of this layout before the ECO above).

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Class
     - Attempts (record)
     - Best figure (run)
     - What limits it
   * - Setup at ss
     - (1) Flow extraction correlated with sign-off and repair margins at placement, tree and
       global route (``runs/correlation.rst``); (2) curve-table registers moved onto clk_core
       behind clock gates, an RTL change (``doc/design_review.rst``, Curve tables on clk_core),
       which removed the clk_cfg-to-clk_core class (third run -3.183 ns, fourth run -1.770 ns);
       (3) placement screens over the curve tables (routed estimate -2.815 to -2.473 ns); (4) the
       timing ECO on sign-off's extraction (-2.517 to -0.047 ns in its own timer); (5) the ECO's
       global route of the changed nets without congestion iterations, for guides at 1.37 times
       their half-perimeter in place of 4.26 (its detailed route stood at 16,720 violations after
       iteration 6 against 2,046, and was stopped; ``runs/eco.rst``, Where sign-off parts from the
       ECO's timer); (6) the ECO's changed nets routed on the routing stage's guides, trials A
       and B, whose commits this repository does not hold (``runs/eco.rst``, Changed nets
       on their old guides)
     - -1.770 ns at the fourth run's ``6_final`` before any ECO; -1.804 ns after the ECO
       (release run); -1.044 ns in trial A and -1.315 ns in trial B, with more router violations
       (1,975 and 1,563 rule violations against 1,277), so not kept
     - the ECO's global route of the nets it changes detours them 4.26 times their half-perimeter
       round the congestion below the degamma tables (``runs/eco.rst``, Where sign-off parts from
       the ECO's timer)
   * - Hold
     - (1) hold repair after the tree in func and in a shift session; (2) the ECO's hold repair at
       ss and ff and in shift on sign-off's extraction; (3) delay cells on scan-data pins still
       short after repair (commit 483c8d7); (4) the ECO's changed nets on their old guides
       (trials A and B)
     - -0.327 ns at ss at the fourth run's ``6_final``; -0.743 ns at ss after the ECO (release
       run); -0.096 ns at ss in trial A, -0.514 ns in trial B (not kept)
     - the ECO's clock repeaters on level-2 nets whose rerouted wires grew (clk_core_level2_0_1
       from 499 to 593 fF) delay the capture leaves of scan paths in u_white
   * - Slew and capacitance
     - (1) repair_design after placement, the tree and global route; (2) the ECO's design repair
       and long-wire buffers (3,304 to 171 slew misses in its timer); (3) the screens; (4) the
       ECO's changed nets on their old guides (trials A and B)
     - 1,075 pins over 1 ns at ss (release run), against 3,323 at the fourth run's
       ``6_final``; 231 in trial A and 329 in trial B (not kept)
     - the same detoured ECO nets below the degamma tables
   * - Clock insertion and skew
     - (1) seven settings of the tree builder; (2) two own trees down to the leaves; (3) the
       planned upper tree (trunk, level-1 and level-2 buffers, groups) with the builder for the
       leaves, and the ECO's clock step (``runs/clock_tree.rst``, ``runs/eco.rst``)
     - clk_core 4.125 ns and 0.228 ns of skew at the tree stage (placement estimate); 5.074 ns
       routed at the fourth run's ``6_final``; 5.520 ns and 1.572 ns of skew at ss after the ECO
       (release run)
     - about 2 ns to cross the 2.9 mm core at ss before the leaves, and the balancing delay
       chains that the leaves then need; the routed wires add 0.95 ns
   * - Clock pin slew and port registers
     - (1) the tree builder's leaf sizes; (2) the ECO's clock step: upsizing, copies of full leaf
       drivers, repeaters on long clock nets; (3) copies at the same depth for clk_tx (commit
       84aaf07); (4) the ECO's changed nets on their old guides (trials A and B)
     - 160.9 ps on 33 pins at tt (release run), against 510.9 ps at the fourth run's ``6_final``;
       clock pin slew passes in trials A and B (not kept), port registers 1.506 ns in shift
       (trial A)
     - 33 pins on the ECO's rerouted clock nets
   * - Routing, LVS, DRC
     - (1) taller band and reset trees (third run); (2) global-route adjustments (overflow 965 to
       21,191 and more, kept as they were); (3) placement screens (fourth run: 162 violations after
       20 iterations, 140 after the repair stage); the ECO's routing: incremental global route,
       full global route, changed nets alone, changed nets alone without congestion iterations
       (``runs/eco.rst``); (4) screens moved to the degamma tables' east end (two probes judged
       at global route: 3,181 and 3,885 overflow units against 728, ``runs/routability.rst``);
       (5) the ECO's changed nets on their old guides (trials A and B: 2,102 and 1,641 router
       violations after iteration 9 against 1,350, ``runs/eco.rst``)
     - 140 router violations at the fourth run's ``6_2_route`` before any ECO
     - the ECO's reroute, which starts from about 60,000 violations among the routed wires and is
       bounded at iteration 9
   * - Antennas
     - (1) diodes after the routing stage's detailed route (ce86593); (2) diodes with every cell
       locked in the ECO (fourth run); (3) diodes and jumpers on the global-route guides (5 nets
       left on the guides), then routed through the ECO in a trial on the release run's placement
       (section Antennas on the guides, routed through the ECO)
     - 485 nets at sign-off in the trial, at a cost of setup (-3.344 ns) and router violations
       (1,471); 1,316 nets (release run)
     - the detailed router's longer wires bring back about 450 nets that the guides' 30% margin
       does not cover, more than the residue of 100 that the ECO repairs; the diodes' pins add to
       the congestion that the ECO's reroute meets, so the flow does not keep the repair
