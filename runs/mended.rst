Layout of the mended RTL
========================

Commit 1dfd2e3 changed the RTL of release 1.0 (tag v1.0, commit 1bb6811) in four places, each
mending a fault that a bench test now shows (test=incomplete, test=receiver, test=banks):

- the frame controller's line and frame gaps count from the last pair read, so an abandoned frame,
  a hold or a reset no longer starts the 64-cycle frame gap;
- the input FIFO holds 32 pairs instead of 16, so that the first pair of a frame that follows an
  abandoned one can wait for the fetch of line 0 at full width and the highest input rate;
- the receiver's blanking count leaves reset full;
- the flops that drive the nine banks' selects clear synchronously, at a clk_core edge.

Commit 5ce3050 added assertions on those selects, which synthesis drops. This record holds the first
run of the mended RTL, the placement probes that followed it, and the run of commit 0c1dc08, which
places as probe P2 did.

Run of 1dfd2e3
--------------

``make gds views`` on a clean clone of commit 1dfd2e3, with an empty ``build/`` and the locked limits
beside the clone, from 13:39 UTC on 2026-12-27, 7 threads a stage and 14 for detailed routing. No
stage was run or stamped by hand. Stage figures, from the flow's logs:

- synthesis: 104,727 cells (release 1.0: 100,043), 953,009 um2 of standard cells after scan.
- floorplan: sized as always at 43% utilization, so the band grew from 765.3 to 806.7 um and the
  outline to 2,953.66 x 1,729.92 um (5.110 mm2, aspect 1.71; the limit is 5.26 mm2).
- placement (1,030 s): uniform density 0.580 (release 0.560), worst setup -0.017 ns and hold
  +0.048 ns after repair; core reset tree of 445 buffers to 2,744 pins; eight chains of 1,660 or
  1,661 flops (13,283 scan flops, 2,178 of them on clk_rx), 3 lockup latches.
- clock trees (1,066 s): setup -0.081 ns and hold -0.474 ns after the tree stage's repair; shift
  hold +0.100 ns after its repair.
- global route (457 s): 2,169 overflow units (met1 585, met2 69, met3 1,401, met4 114; release
  728), 58.96% of the resources, 9.47 m of wire; routed estimate -4.741 ns setup, -1.082 ns hold and
  2,832 slew violations.
- detailed routing: 181,336 violations after iteration 0, then 138,403, 133,235, 72,359, 49,449,
  40,432, 35,746, 32,472 and 29,940 after iteration 8, against 152,720 after iteration 0 and 1,076
  after iteration 10 in the release run. At about 25 minutes an iteration and no longer halving,
  the run could not reach the ECO and sign-off in the time left, and it was stopped in iteration 9.
  No database of this stage was written.

Where the overflow lies
^^^^^^^^^^^^^^^^^^^^^^^

In 200 um bins of the congestion report the overflow gathers where it did in release 1.0, below and
round the degamma curve tables: 426 units at (1400, 0) um, 266 at (1200, 0), 243 at (1400, 200),
147 and 126 at (1400, 600) and (1400, 400), then the regamma tables at (2400, 400) to (2400, 600)
with about 100 each. Counted by the nets named at each overflowing edge, u_degamma leads by far
(17,427), then u_regamma (5,469) and the top level (2,777); the input FIFO does not appear. Its
cells (about 9,500) sit in the west of the band, x 0 to 700 um, where the rows are 60 to 71% full.

Cell area in 100 um bins of the placement (3_place) puts the degamma tables between x = 1,100 and
1,600 um, south of y = 300 um, at 47 to 64% of the rows, while the bins between x = 600 and 1,100 um
at the same height, under the screen that the placement puts there at 65%, are 28 to 44% full.
The degamma tables are pressed between that screen and the one at 70% east of x = 1,750 um.

Placement probes
----------------

Each probe ran the flow's placement, clock-tree and global-route scripts of commit 1dfd2e3 on the
run's power-grid database (``2_3_pdn.odb``) in a scratch copy, 7 threads each, two side by side,
with one change to ``flow/scripts/place.tcl``. The figures are the global route's.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Placement
     - Usage
     - Overflow
     - Routed estimate setup (ns)
     - Where the overflow lies (200 um bins, units)
   * - run of 1dfd2e3: screens as in release 1.0
     - 58.96%
     - 2,169
     - -4.741
     - (1400, 0) 426, (1200, 0) 266, (1400, 200) 243
   * - P2: the screen at 65% west of the degamma tables (x 560 to 1,150 um) removed
     - 60.07%
     - 1,204
     - -2.740
     - (1000, 0) 161, (800, 0) 127, (2000, 600) 127, (2000, 800) 110, (1400, 800) 102
   * - P3: that screen moved onto the degamma tables (x 1,100 to 1,700 um, 75%)
     - 56.79%
     - 1,410
     - -4.359
     - (800, 0) 308, (1000, 0) 169, (800, 200) 161, (1400, 800) 113
   * - P4: as P2, with one site of padding each side of every u_degamma cell during placement
     - 60.17%
     - 1,273
     - -3.987
     - (1000, 0) 182, (800, 0) 154, (2000, 600) 123, (1400, 800) 121
   * - P5: as P2, with that padding on every u_degamma and u_regamma cell
     - 60.53%
     - 1,245
     - -3.666
     - (800, 0) 162, (1000, 0) 162, (2000, 600) 126, (1400, 800) 110

Without the west screen the degamma tables spread west into the rows that it had kept at 28 to 44%,
and the overflow under them fell to a third; the screen on the tables themselves pushed them west
too, but packed them against the band's south edge there. In both, u_degamma is still the unit most
named at the overflowing edges (6,150 and 12,897 mentions), with u_regamma next.

P4 and P5 asked whether the tables' pin density, rather than their place, sets the overflow under
them: padding their cells spread them over more rows but left the same bins over by about as much,
and cost setup, so the padding is not kept. The flow now places without the west screen (P2), the
best of the four on both overflow and the routed estimate, though still above release 1.0's 728
units; whether it routes has not been run. What remains lies under the degamma tables at the band's
south edge, at the band's top under the column gap between the two middle demura banks, and between
x = 2,000 and 2,200 um in the screened middle of the band's east half.

Pictures and excerpts
---------------------

``runs/placed_mended.png`` draws the run's placement and ``runs/placed_mended_p2.png`` that of probe
P2, each from its ``3_place.odb`` written out as DEF and drawn by ``scripts/layout_picture.py``; the
run wrote no routed database. ``runs/mended_grt_excerpt.txt`` holds both global routes' final
congestion reports and routed estimates.

Run of 0c1dc08
--------------

``make gds views`` on a clean clone of commit 0c1dc08 (the mended RTL with the assertions of
5ce3050, placed without the west screen as probe P2), with an empty ``build/`` and the locked limits
beside the clone, from 19:06 UTC on 2026-12-27, 7 threads a stage and 14 for detailed routing. No
stage was run or stamped by hand. Stage figures, from the flow's logs:

- synthesis (98 s): 104,686 cells, 952,540 um2 of standard cells after scan. The RTL of 5ce3050
  names the selects' next values for its assertions, and synthesis gave 41 cells fewer than on
  1dfd2e3; the netlists are not the same, so this run does not repeat probe P2 exactly.
- floorplan: the same outline, 2,953.66 x 1,729.92 um.
- placement (1,221 s): uniform density 0.560; worst setup +0.004 ns and hold +0.048 ns after
  repair; core reset tree of 461 buffers to 2,744 pins; eight chains of 1,660 or 1,661 flops, 3
  lockup latches.
- clock trees (1,343 s): setup -0.054 ns and hold -0.414 ns after the tree stage's repair; shift
  hold +0.100 ns after its repair.
- global route (385 s): 883 overflow units (met1 160, met2 171, met3 411, met4 141; probe P2
  1,204, release 1.0 728), 59.74% of the resources, 9.53 m of wire; routed estimate -3.458 ns
  setup, -0.222 ns hold and 3,627 slew violations. In 200 um bins of the congestion report the
  largest counts are at (1400, 800) um, the band's top under the column gap between the two middle
  demura banks (156 units), then (1000, 0), (2000, 600) and (800, 0) (80, 53 and 46).
- detailed routing (9,863 s on 14 threads): 173,958 violations after iteration 0, then 130,014,
  123,412, 59,450, 34,432, 24,405, 19,470, 16,150, 12,769, 9,948 and 5,118 after iteration 10
  (release 1.0: 152,720 and 1,076; the run of 1dfd2e3: 181,336 and 29,940 after iteration 8).
  Of the 5,118, 3,422 are shorts and 1,690 metal spacing, 4,019 on met1 and 1,019 on met2; by 200
  um squares 1,052 at (800, 0) um, 657 at (1000, 0), 613 at (1200, 0) and 511 at (1000, 200), under
  the degamma tables, then 473 at (2200, 400) among the regamma tables and 311 at (1600, 400).
  1,495 nets broke the antenna rule.
- routing repair (1,220 s): 5,105 violations after its first iteration and 4,391 after its fifth
  (release 1.0: 847); 1,496 antenna nets.
- timing ECO, on sign-off's parasitics of ``6_2_route``: func at tt before repair +2.809 ns of setup
  and -0.218 ns of hold; the clock step upsized 61 drivers, added 22 split buffers and 10 repeaters;
  func at ss before repair -2.784 ns of setup and -0.228 ns of hold with 4,710 slew and 160
  capacitance misses, -2.246 ns after design repair (348 and 16 left), -2.252 ns after 544 buffers
  on 418 long wires, +0.037 ns after setup repair and +0.102 ns of hold after hold repair; func at
  ff hold -0.125 ns to +0.100 ns; shift hold at ss -0.059 ns to +0.260 ns and at ff -0.041 ns to
  +0.101 ns. These are the ECO's own timer's figures before its route. 2,319 cells were new, resized
  or moved and 5,143 nets were routed again. The detailed router's counts after each iteration:
  90,023, 32,757, 29,308, 19,991, 16,009, 14,069, 12,204, 11,042, 10,167 and 9,111 after iteration
  9, where it stops (5,849 s; release 1.0: 59,567 and 1,350). Of the 9,111, 6,793 are shorts and
  2,303 metal spacing, 5,463 on met1, 2,844 on met2, 589 on met3 and 202 on met4; 1,785 lie in the
  200 um square at (1000, 0) um, 1,679 at (1200, 0), 1,330 at (800, 0), 999 at (1000, 200) and 944
  at (800, 200), all below the degamma tables, then 501 at (2200, 400). 1,398 nets break the
  antenna rule, more than the residue of 100 that the step repairs, so no diode went in. The stage
  took 6,878 s. ``runs/routed_mended.png`` draws its ``7_eco`` (``scripts/layout_picture.py``, as
  ``make routed-picture`` runs it), and ``runs/mended_0c1dc08_excerpt.txt`` holds the stage lines of its logs.
- GDS (16 s) and views (427 s). ``make check-scan`` in the same clone then shifted every chain of
  the views stage's hand-off netlist, ``baselard_pcp.v`` from ``7_eco``, and passed: eight chains of
  1,660 or 1,661 flops, with 346 scan-data pins fed through 111 buffers and 260 delay cells.
  Sign-off was not run on this layout, and its views are not committed.

The detailed router did not converge on this placement: the routing stage left 4.8 times release
1.0's violations, and the ECO's route, which starts from them, 6.7 times. The violations gather
where the global route's overflow did in the run of 1dfd2e3, under the degamma tables at the band's
south edge, although this placement's congestion report put only 153 of the 596 overflow units that
it lists by edge in the squares from (800, 0) to (1200, 0): the router's met1 and met2 near the tables' pins are fuller than the
global route's edge counts show.

Global route with more of met1 and met2 held back
-------------------------------------------------

The run of 0c1dc08's global route put only a quarter of its overflow in the squares where its
detailed router later failed. One global route on that run's ``4_cts.odb`` (a copy of its build
through the clock-tree stage, 7 threads) held back 45% of met1 and 35% of met2 instead of 25% and
20%, with no other change, to ask whether the router's crowding there shows when the global router
plans with less of those layers. It ended at 22,326 overflow units (met1 6,157, met2 4,760, met3
9,219, met4 2,190), 71.97% of the resources, with a routed estimate of -4.211 ns setup. In 200 um
bins its largest counts are 1,877 at (1000, 0) um, 1,482 at (800, 0), 1,112 at (1200, 0) and 1,101
at (2200, 400): the squares where the ECO's detailed route left 1,785, 1,330, 1,679 and 501
violations. The tighter reserve reproduces the detailed router's map, so it is a better judge of a
placement at global route than the flow's; with it this placement's demand exceeds the four signal
layers by far. It was not routed in detail and the flow keeps its reserve.

Curve tables kept whole
-----------------------

Each probe below ran the flow's synthesis (where it changed), floorplan, placement, clock-tree and
global-route scripts in a scratch clone of commit e5d6943, with the global route holding back 45% of
met1 and 35% of met2 (section Global route with more of met1 and met2 held back), so that every figure
is on that reserve. Probes pA, pB, pD and pE ran on 5 threads a stage, three side by side, and pF on
7, as the Makefile sets.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 12 24

   * - Placement
     - Usage
     - Overflow
     - Routed estimate setup (ns)
     - Where the overflow lies (200 um bins, units)
   * - run of 0c1dc08 (routability cap 0.04 above the uniform density)
     - 71.97%
     - 22,326
     - -4.211
     - (1000, 0) 1,877, (800, 0) 1,482, (1200, 0) 1,112
   * - pA: cap 0.08
     - 72.22%
     - 20,135
     - -2.867
     - (1000, 0) 1,701, (800, 0) 855, (2200, 400) 839
   * - pD: as pA, with one site of padding each side of every u_degamma and u_regamma cell
     - 72.56%
     - 20,642
     - -2.662
     - (1000, 0) 1,729, (800, 0) 912, (2200, 400) 844
   * - pB: cap 0.12, floorplan at 42.2% utilization, padding as pD
     - 72.40%
     - 17,645
     - -2.746
     - (1000, 0) 1,329, (2400, 200) 726, (2000, 600) 722
   * - pE: as pB, curve tables kept in synthesis
     - 59.40%
     - 1,178
     - -1.548
     - (1400, 800) 282, (200, 1000) 145, (200, 800) 120
   * - pF: cap 0.08, curve tables kept in synthesis (commit 767eb03)
     - 61.18%
     - 981
     - -2.679
     - (1400, 800) 277, (600, 800) 78, (1000, 1000) 58

Cap 0.12 on the floorplan at 43% failed legalization (``DPL-0036`` on eight input FIFO storage flops),
and so did pA's first attempt. The padding of pD does not reach the global placer (its movable area
and routability rounds equal pA's), only legalization, and it did not help. pB's floorplan would put
the starting utilization further below the specification's 45%, so it is not kept.

The cause lay in the netlist. Listing the congestion report's nets at (1000, 0) um gave 646
horizontal and 69 vertical edges, nearly all on u_degamma nets, at 32 to 41% cell density. By
register names, pB's placement had put the knot_slope fields of all three degamma colours together
at x = 1,300 to 1,550 um, the knot_base fields at 700 to 1,100 um and the knot_x fields at 500 to
800 um, with each colour's two evaluators up to 800 um apart. In the flattened netlist the tables
shared their write logic field by field: the D input of knot_base[3] in colour 0, 1 and 2 was an
o21ai_0 whose B1 input was one net, ``u_degamma/_11417_``, and their A2 inputs shared nets too. So
the placer gathered each field across colours, and every evaluator drew its 336 knot bits from all
three places. Kept as its own module, each table has its own write logic: in pE each colour's
fields lie within about 300 um, beside its evaluators, and the squares under the degamma tables
carry 1 overflow unit instead of 4,798. Synthesis then gives 108,715 cells (104,686 before), most of
them nand2 cells that each table's enables now need (+1,538 in u_degamma and +2,074 in u_regamma).

pF is the flow of commit 767eb03: 966,509 um2 of cells after scan, an outline of 2,953.66 x
1,743.52 um, worst setup +0.016 ns after placement, 3,122 delay buffers ahead of clk_core's leaves
(5,071 in the run of 0c1dc08) with the latest register at 4.108 ns after balancing (4.397 ns), and
setup -0.000 ns and hold -0.419 ns after the tree stage's repair. Its remaining overflow lies at the
band's top under the column gap between the two middle demura banks, as in the run of 0c1dc08. It
was not routed in detail here; section Run of 767eb03 and its sign-off routes the same flow.

``runs/placed_tables.png`` draws pF's placement (its ``3_place.odb`` written out as DEF, drawn by
``scripts/layout_picture.py``), and ``runs/tables_grt_excerpt.txt`` holds each probe's placement,
clock-tree and global-route lines.

Sign-off of the run of 0c1dc08
------------------------------

Commit 174109c committed the views that the run's views stage wrote (``views/``: outline 2,953.66 x
1,729.92 um, the three corners' Liberty models; constraints and pin table unchanged). ``make
signoff`` of 174109c then ran in the run's clone, pulled to that commit, from 02:00 to 03:06 UTC on
2026-12-28. Every stage's inputs were unchanged, so each stage kept its database, and the project's
five checks and ``signoff run --record`` ran on the run's ``7_eco``:

- ``make check-floorplan``: passes (43.2% at the floorplan, 49.4% after placement).
- ``make check-scan``: passes on the hand-off netlist, as in the run itself.
- ``make check-clocks``: fails. At ss, clk_core 10,756 sinks, insertion 6.595 ns and skew 2.344 ns;
  clk_cfg 4.588 and 0.586 ns; clk_rx 3.231 and 0.068 ns; clk_tx 4.078 and 0.891 ns. At ff, clk_core
  2.286 and 0.766 ns; the others pass. (Release 1.0 at ss: clk_core 5.520 and 1.572 ns.) Listing
  clk_core's sinks by arrival at ss puts the latest, 5.7 to 6.3 ns, on the knot registers of the
  degamma and regamma curve tables behind their table clock gates (g_colour[1] of u_degamma the
  latest), where the router's violations lie, and the earliest, 3.94 ns, on frame controller and
  demura registers.
- ``make check-reset`` and ``make check-model``: pass (ss worst setup +0.412 ns at cfg_wvalid
  against 0.727 ns, clk_core latency -0.295 ns against 0.364 ns).
- ``signoff run``: SIGNOFF FAIL, 23 checks passed; failed crossings (below); open routing, antenna, drc,
  lvs, slack, clocks and electrical. Bench, gate-level simulation, equivalence, RTL, mutants (30 of
  30, 20 of 20 in control), coverage (99.0% of lines, 98.6% of branches), structure, placement,
  macros, grid, parasitics, corners, power (202.9 mW at ss on test=workload), IR (0.079%), SDC,
  constraints, exceptions, the rebuilt views, the lock and all seven deliberate faults passed
  (bank_select_async_clear caught by test=resets, seed 3, on the assertion in pcp_stress_accum).

The crossings check failed on one item: scan_out[0] takes u_input_fifo.storage. The stitch ended
the first chain on storage[29][59], a clk_rx word of the input FIFO, and the functional mode budgets
scan_out on clk_core; the chip ignores scan_out outside test, as for the last chain's end on the
output FIFO, which was already listed. Commit fe5877c lists it as a crossing of scheme other, and
``signoff run --only crossings`` of fe5877c on the same build passed, 11 of 11 items.

The sign-off configuration is an input of the timing ECO stage, so ``make signoff`` of fe5877c, in
a fresh clone of that commit with a copy of the run's build, kept every stage through the routing
repair and ran the ECO again (7,258 s, from 03:07 UTC), then the GDS and the views. The ECO repeated
itself: 2,319 cells changed, 5,143 nets routed again, the same router counts after each iteration
down to 9,111, and a ``7_eco.odb`` equal byte for byte to the run's. The views equalled the
committed ones (sign-off's rebuilt check passed). The project's checks gave the same figures, and
``signoff run --record`` ended at 06:25 UTC with **SIGNOFF OPEN**: 24 checks passed, crossings among
them (11 of 11 items), none failed, and the seven open checks hold the same items and figures as in
the run of 174109c, item for item. ``runs/signoff.csv`` is its record, equal to that of 174109c.

Open, against release 1.0's figures:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Run of 0c1dc08
     - Release 1.0 (1bb6811)
   * - Setup, func, ss
     - -4.171 ns, 304 of 32,855 endpoints, TNS -323.8 ns; regamma knot_x[125] to its evaluator
     - -1.804 ns, 200 of 29,815
   * - Hold, func (ss / tt / ff)
     - -1.560 / -0.916 / -0.573 ns, 139 to 180 endpoints; scan-data pins of the degamma knot
       registers, from the evaluators
     - -0.743 / -0.533 / -0.360 ns
   * - Slew over 1 ns (ss / tt / ff)
     - 1,659 / 200 / 100 pins, worst 6.497 ns at u_stress/wire5706/A
     - 1,075 / 160 / 66
   * - Capacitance (ss / tt)
     - 40 / 3 pins
     - 32 at ss
   * - Clock pin slew at tt
     - 180.96 ps on 24 of 13,286 pins
     - 160.9 ps on 33
   * - Port registers
     - clk_core 0.664 ns at ss (4 of 13); shift 1.907 ns (15 of 13,282)
     - 0.520 ns (2 of 15); shift 1.599 ns (1)
   * - Routing
     - 8,535 rule violations (6,286 of them shorts by rule; 2,495 shorts between nets), no open
     - 1,277 and 329
   * - Antennas
     - 1,398 nets
     - 1,316
   * - DRC
     - 1,621: 860 m1.2, 573 m2.2, 85 m3.2, 44 m1.7, 20 m2.7, 12 m2.1, 10 m4.2, 7 m1.1, 3 ct.2,
       2 m3.7, 2 via.2, 2 via2.2, 1 npc.2
     - 211
   * - LVS
     - 267 shorts (one joins VDD and VSS at _39_, as in release 1.0) and 156 wires touching an
       SRAM's inner met1; no open
     - 81 and 57

The mended RTL's layout is worse than release 1.0's on every open item. Its violations and its
latest clock sinks lie under the degamma tables, where the routing stage already failed to converge
(section Run of 0c1dc08), and its worst setup and hold paths run through the curve tables.
``runs/signoff_mended_excerpt.txt`` holds the verdict lines and failing items of ``make signoff`` of
fe5877c.

Run of 767eb03 and its sign-off
-------------------------------

``make views`` on a clean clone of commit a3f7fbf, whose stage inputs are those of 767eb03 (the
commits after 767eb03 change only records), with an empty ``build/`` and the locked limits beside
the clone, from 03:26 UTC on 2026-12-29, 7 threads a stage and 14 for detailed routing. No stage was
run or stamped by hand. Stage figures, from the flow's logs:

- synthesis (152 s): 108,715 cells; floorplan: 966,509 um2 of standard cells after scan, outline
  2,953.66 x 1,743.52 um, as probe pF.
- placement (1,668 s): worst setup +0.016 ns and hold +0.048 ns after repair; eight chains of 1,660
  or 1,661 flops, 3 lockup latches.
- clock trees (1,196 s): 3,122 delay buffers ahead of clk_core's leaves, latest register at 4.108
  ns after balancing; setup -0.000 ns and hold -0.419 ns after the tree stage's repair; shift hold
  +0.101 ns after its repair.
- global route (515 s): 981 overflow units (met1 116, met2 480, met3 247, met4 138), 61.18% of the
  resources, 8.68 m of wire; routed estimate -2.679 ns setup, -0.814 ns hold, 2,806 slew
  violations. These equal probe pF's.
- detailed routing (4,945 s on 14 threads): 88,052 violations after iteration 0, then 41,002,
  37,142, 7,448, 1,524, 668, 448, 376, 315, 290 and 263 after iteration 10 (run of 0c1dc08: 173,958
  and 5,118; release 1.0: 152,720 and 1,076).
- routing repair (825 s): 265 violations after its first iteration and 261 after its last.
- timing ECO (3,413 s), on sign-off's parasitics of ``6_2_route``: func at tt before repair +1.279
  ns of setup and -0.312 ns of hold; the clock step upsized 52 drivers, added 5 split buffers and
  11 repeaters on 8 long clock wires, and made 3 clkbuf_2 drivers ahead of the split buffers
  clkbuf_8; func at ss -2.180 ns of setup and -0.454 ns of hold before repair with 1,895 slew and
  62 capacitance misses, +0.051 ns of setup after setup repair and +0.130 ns of hold after hold
  repair (54 slew and 4 capacitance misses left); func at ff hold -0.168 ns to +0.101 ns; shift hold
  at ss -0.203 ns to +0.384 ns and at ff -0.119 ns to +0.101 ns. These are the ECO's own timer's
  figures before its route. 1,326 cells were new, resized or moved and 3,066 nets were routed again;
  the detailed router's counts after each iteration were 28,496, 5,243, 4,460, 614, 234, 222, 193,
  190, 184 and 180 after iteration 9, where it stops (run of 0c1dc08: 9,111), with no net left
  without wires. 1,142 nets break the antenna rule, more than the residue of 100 that the step
  repairs, so no diode went in.
- views (626 s).

The routing stage converged on this placement: 263 violations after iteration 10 against 5,118 in
the run of 0c1dc08 and 1,076 in release 1.0. ``runs/routed_tables.png`` draws its ``7_eco``
(``scripts/layout_picture.py``, as ``make routed-picture`` runs it), and
``runs/tables_run_excerpt.txt`` holds the stage lines of its logs and the verdict lines of its
sign-off.

Without a fault, the project's model check failed on these views at ss: the block's worst setup
path from rst_n ended at the A1 input of a reset synchronizer's test mux, an end of the
set_max_delay on the asynchronous inputs that holds no check, since the func mode's case analysis
turns off that input's arc, and no timing model can carry it (block 8.505 ns against the model's
9.058 ns on views written from ``6_final``, limit 0.364 ns). Commit 5ad856d takes only ends at a
check or a port; the check then passed at every corner on the views of ``6_final`` and still failed
on tx_valid's clock-to-output arc cut from the ss model and on rst_n's clk_cfg setup arc raised by
1 ns (-0.843 ns against 0.727 ns).

The views that the run wrote are committed in ``views/``. ``make signoff`` of 5ad856d then ran in
the run's clone with those views in ``views/``, from 07:26 UTC. Every stage's inputs were
unchanged, so each stage kept its database. The project's checks:

- ``make check-floorplan``: passes (43.1% at the floorplan).
- ``make check-scan``: passes on the hand-off netlist: eight chains of 1,660 or 1,661 flops, 303
  scan-data pins fed through 124 buffers and 210 delay cells.
- ``make check-clocks``: fails. At ss, clk_core 10,756 sinks, insertion 4.812 ns and skew 1.135 ns;
  clk_cfg 4.103 and 0.071 ns; clk_rx 3.260 and 0.203 ns; clk_tx 3.567 and 0.512 ns. At ff all pass
  (clk_core 1.770 and 0.428 ns). Release 1.0 at ss: clk_core 5.520 and 1.572 ns, clk_cfg 4.596 ns,
  clk_tx 3.547 and 0.542 ns.
- ``make check-reset``: passes, no control output unknown at the end of reset.
- ``make check-model``: passes at ss, tt and ff (ss worst setup +0.376 ns at cfg_awvalid against
  0.727 ns, hold +0.200 ns at rx_pixel0[16] against 0.404 ns, clk_core latency -0.212 ns against
  0.364 ns); rst_n's three path ends at the test muxes are named and passed over.

``signoff run`` in that sign-off ended **SIGNOFF FAIL**: 24 checks passed (among them ``bench`` 14
of 14 items, ``gatesim``, ``equiv``, ``rtl``, ``crossings``, ``mutants`` 30 of 30, ``coverage``
99.0% of lines and 98.6% of branches, ``parasitics``, ``ir`` 0.079% at 197.3 mW, ``rebuilt`` with
the run's views, and ``faults`` 7 of 7); ``clocks`` failed on one item only, its pending row,
under which nothing failed any more (all 19 measured items pass: clock pin slew 140.6 ps at tt
against 150 ps, port registers within their limits in func and shift); routing, antenna, drc, lvs,
slack and electrical were open under their pending rows, with the figures that ``signoff/pending``
gives for this run. The clocks row is taken out of ``signoff/pending`` with these views.
``signoff run --only clocks`` on the same stages with the row taken out, in the same clone from
18:44 UTC: ``PASS clocks 19 of 19 items passed``, SIGNOFF PARTIAL (every other check left out).

Against release 1.0 this layout is better on setup, hold, slew and capacitance, routing rule
violations and shorts, DRC, antennas, LVS shorts, clock pin slew, port registers and clk_core's
and clk_cfg's insertion, and worse on two rows: 923 wires touch an SRAM's inner met1 (57 in
release 1.0), where u_stress nets cross the demura SRAMs u_demura_gain_odd and
u_demura_offset_even, and clk_tx's insertion is 3.567 ns at ss (3.547 ns).

Column gaps and repeaters (probes)
----------------------------------

The router's violations and the wires on the SRAMs' met1 in the run of 767eb03 lie on nets that the
global route put over the demura SRAMs, on edges with no capacity: its congestion report has 717
entries, 542 of them on such edges, and 521 units of overflow over the macros on 27 nets. The
SRAM's LEF obstructs met1, met2 and met3 over the whole macro and met4 over all of it but slivers at
its supply ring, so a net between the band and the aging channel can pass the row of demura SRAMs
only in a column gap or an edge channel. The nets over the macros are mostly repeater chains from
the stress banks' dout1 pins to the stress lanes' read registers: repair_design in the placement
stage puts their repeaters on a straight line over the demura bank, and legalization moves them to
the rows above and below it (for example u_stress/wire4541 at 1,029, 1,254 um in the aging channel
and u_stress/wire4540 at 1,041, 805 um in the band, whose net crosses u_demura_gain_odd).

Three probes were run from the synthesis of the run of 767eb03, each with the clock trees' port
target changed so that clk_rx's and clk_tx's delay chains aim 0.35 ns under the 3.5 ns limit
instead of 0.1 ns (the routed clk_tx came out 0.231 ns later than the tree stage's estimate of
3.336 ns). The patches lie in ``runs/probes/`` (written by ``git diff``; the flow does not use
them), and each probe ran to global routing with 7 threads a stage:

- P1, repeaters moved into the gaps, column gaps of 50 um (``corridors_gap70.diff`` with
  ``column_gap`` left at 50): after each placement repair, every net of one driver and one load,
  one of them a buffer, whose pins lie inside an SRAM's x span and whose y span runs more than 20 um
  into it, had its buffers moved into the nearer gap, spread 1.84 um apart (263 nets and 394
  buffers, then 7; 3 nets crossed again after legalization); the tree stage and the ECO did the same
  after their repairs. Global route: 2,026 overflow units (met1 677, met2 811, met3 377, met4 161)
  against 981, 1,756 report entries with 1,460 on edges with no capacity, 1,423 units over the
  macros on 51 nets, setup -2.717 ns at global route. The nets moved into the 50 um gaps filled
  them, and the global router sent others, among them nets already beside a gap such as
  u_stress/net4635 (1,447 to 1,458 um), across several macros instead. Stopped at the start of
  detailed routing.
- V1, column gaps of 70 um (``gap70.diff``): outline 3,013.46 x 1,710.88 um (5.156 mm2, aspect
  1.76), band 786.0 um high against 820.5 um, 42.9% at the floorplan (``make check-floorplan``
  passes); placement setup +0.001 ns and hold +0.048 ns; clk_rx's chain brings its latest register
  to 3.041 ns and clk_tx's to 3.080 ns for 3.150 ns; after the tree stage's repair setup -0.063 ns
  and hold -0.509 ns. Global route: **334 overflow units** (met1 9, met2 11, met3 253, met4 61)
  against 981, 80 report entries with 20 on edges with no capacity (13 of them on one clk_core
  group net), setup -1.994 ns and hold -0.493 ns at global route against -2.679 and -0.814 ns,
  3,029 slew violations against 2,806.
- V2, both (``corridors_gap70.diff``): 279 nets and 405 buffers moved in placement, none crossing
  after legalization. Global route: 665 overflow units (met1 144, met2 98, met3 340, met4 83), 371
  entries with 158 on edges with no capacity, setup -2.607 ns.

The gaps' capacity is the cause: at 70 um they carry the stress banks' nets past the demura row, and
moving repeaters into them only adds to their load. Commit 39d6543 takes V1's patch into the flow
(section Run of 39d6543 and the clock-step mend).

Run of 39d6543 and the clock-step mend
--------------------------------------

``make views`` of commit 39d6543, whose flow takes probe V1's patch (``column_gap`` 70 um, and the
clk_rx and clk_tx chains aimed 0.35 ns under 3.5 ns), from an empty ``build/`` from 14:20 UTC on
2026-12-30, 7 threads a stage and 14 for detailed routing. No stage was run or stamped by hand.
Stage figures, from the flow's logs (``runs/gap70_run_excerpt.txt``):

- synthesis (102 s): 108,715 cells; floorplan: outline 3,013.46 x 1,710.88 um, aspect 1.76, band
  786.0 um, as probe V1.
- placement (921 s): worst setup +0.001 ns and hold +0.048 ns; eight chains of 1,660 or 1,661
  flops, 3 lockup latches.
- clock trees (750 s): 3,155 delay buffers ahead of clk_core's leaves; clk_rx's latest register at
  3.041 ns and clk_tx's at 3.080 ns for 3.150 ns; setup -0.063 ns and hold -0.509 ns after repair.
- global route (259 s): **334 overflow units** (met1 9, met2 11, met3 253, met4 61), 59.27% of
  the resources; routed estimate -1.994 ns setup, -0.493 ns hold, 3,029 slew violations. These
  equal probe V1's.
- detailed routing (2,362 s on 14 threads): 88,906 violations after iteration 0, then 42,162,
  38,923, 8,647, 1,406, 189, 46, 22, 11, 11 and **0** after iteration 10 (run of 767eb03: 263).
- routing repair (319 s): 0 violations.
- timing ECO (1,471 s): func at tt +2.953 ns of setup before repair; the clock step upsized 49
  drivers, added 3 copies of drivers and 2 repeaters; func at ss -1.565 ns of setup and -0.343 ns
  of hold before repair, +0.100 ns and +0.101 ns after (the ECO's own timer, before its route);
  1,493 cells new, resized or moved, 3,486 nets routed again, 0 violations after its route;
  1,058 nets over the antenna rule, more than the 100 it repairs, so no diode went in.
- views (307 s).

``make signoff`` of 39d6543 in a clean clone on these stages, from 16:22 UTC, ended **SIGNOFF
FAIL**: 25 checks passed, among them ``clocks`` (19 of 19 items); ``routing``, ``drc`` and ``lvs``
failed only on their pending rows, under which nothing failed: 0 router violations, 0 shorts and no
open net, 0 DRC errors (SRAMs as black boxes, density not checked), and LVS clean with 0 faults at
the SRAMs' edges (no wire on an SRAM's inner met1; run of 767eb03: 923); ``slack`` (setup -1.490
ns at ss, hold -0.190, -0.188 and -0.139 ns at ss, tt and ff), ``electrical`` (211 slew pins at ss,
4 at tt, 4 capacitance pins at ss) and ``antenna`` (1,058 nets) were open. Of the project's checks,
the floorplan (42.9%), scan, reset and model checks passed and the clock check failed: at ss
clk_core 5.022 ns and 1.172 ns, clk_cfg 4.620 ns and **0.695 ns** of skew, clk_rx 3.043 and 0.147
ns, clk_tx **3.160** and 0.216 ns. clk_tx met its target, but clk_cfg's insertion was 0.024 ns over
release 1.0's 4.596 ns and its skew over 0.6 ns.

The probe ``runs/probes/cfg_sinks.tcl`` lists clk_cfg's register clock pins by arrival with the
buffers ahead of each. It read two causes on the ``7_eco``:

- one register, u_axi/cfg_rresp[1] at (1,865, 8) um, hung on an inner net of clk_cfg's tree
  (clknet_1_1__leaf_net445_regs, which drives ten leaf buffers), so its wire stood for the missing
  leaf stage. The ECO's clock pin slew repair gave it a copy of that net's driver beside the
  driver, and it then arrived at 3.704 ns against 4.334 to 4.399 ns for the other 255.
- clk_cfg's register-group root, clkbuf_regs_0_, stood 939 um from the divider's source buffer
  with one buffer as its load, so the source buffer drove the whole wire: 0.438 pF, 0.667 ns of
  slew and 0.758 ns at ss, and the root itself 0.479 ns with that slew.

Commit 2bbcd31 changes the ECO's clock step (``flow/scripts/eco_clock.tcl``): on a net that also
drives clock buffers the new driver goes after the original one, at the depth of the leaves'
buffers, and a clkbuf_regs_* root with one load more than 300 um from its driver moves halfway
between the two (here clkbuf_regs_0_ to 1,157.5, 77.3 um). The ECO and the views ran again from the
same ``6_2_route`` (1,700 s and 363 s): the same repairs up to the clock step's splits, +0.100 ns of
setup and +0.101 ns of hold at ss before its route, 1,585 cells new, resized or moved, 3,663 nets
routed again, 0 violations after its route, 1,057 nets over the antenna rule. ``make
check-clocks`` on its ``7_eco``: at ss clk_core 5.015 and 1.170 ns, clk_cfg **4.330** and **0.122**
ns, clk_rx 3.042 and 0.146 ns, clk_tx **3.209** and 0.262 ns; at ff all pass. ``views/`` holds the
views of this rerun, and ``runs/routed_gap70.png`` draws its ``7_eco`` (``scripts/layout_picture.py``
as ``make routed-picture`` runs it, written under this name).

``make signoff`` of 060eedf, whose stages are those of 2bbcd31 and whose pending rows for routing,
DRC and LVS are taken out, ran in a clean clone on these stages from 18:40 UTC and ended **SIGNOFF
OPEN**: 28 checks passed, among them ``routing`` (0 rule violations, 0 shorts, no net open),
``drc`` (0 errors), ``lvs`` (0 shorts, 0 opens, 0 faults at the SRAMs' edges), ``clocks`` (19 of 19
items), ``bench`` 14 of 14, ``gatesim``, ``equiv``, ``rtl``, ``mutants``, ``coverage`` (99.0% of
lines, 98.6% of branches), ``ir`` (0.079% on VDD at 197.8 mW) and ``faults`` 7 of 7; ``slack``
(setup -1.377 ns at ss with 64 endpoints; hold -0.139, -0.162 and -0.123 ns at ss, tt and ff),
``electrical`` (207 slew pins at ss, 5 at tt, 5 capacitance pins at ss) and ``antenna`` (1,057
nets) were open under their pending rows. The project's checks: floorplan (42.9%), scan (eight
chains of 1,660 or 1,661 flops), reset and model (ss worst setup +0.346 ns at cfg_awvalid) passed;
the clock check failed on clk_core (5.015 ns, 1.170 ns of skew) and clk_cfg's insertion (4.330 ns),
with the figures above. Against release 1.0 every row that it missed is better, and clk_tx (3.209
ns) and the wires on the SRAMs' met1 (none) meet their targets.
