Runs
====

Each row is one run of the flow on the commit it names, with the stage it reached. Slack figures are
at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, from the flow's own report (``make report``)
unless the row says sign-off. Records of the runs that decided something are linked.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 10 10 10 10 14

   * - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - 7b5b9e5
     - synthesis, SEGMENTS 16
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 255,975
     - 4.00
   * - 7b5b9e5
     - synthesis, SEGMENTS 8
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 226,385
     - 3.82
   * - 7d7b679
     - synthesis, SEGMENTS 8
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 118,979
     - 3.53
   * - 7d7b679
     - global placement failed (GPL-0301, 183.9% on the plan's first outline)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 118,896
     - 3.53

   * - after 7d7b679
     - global placement, derived outline 2,895.7 x 1,811.5 um
     - -3.813
     - -959.9
     - +0.046
     - not routed
     - not routed
     - 118,896
     - 5.25 (core)
   * - 207b8fa
     - placement, before timing repair
     - -4.653
     - -255.2
     - +0.046
     - not routed
     - not routed
     - 113,453
     - 5.20 (core)
   * - d816a97
     - synthesis, SEGMENTS 8, per-colour chroma lanes
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 116,678
     - 3.52
   * - 2db9bcc
     - placement with scan stitching and setup repair
     - -0.002
     - -0.003
     - +0.045
     - not routed
     - not routed
     - 116,678 before repair
     - 3.79 (with macros)
   * - 2db9bcc
     - clock trees and timing repair
     - -0.027
     - not summed
     - +0.053
     - not routed
     - not routed
     - 116,678 before repair
     - 3.83 (with macros)
   * - 2db9bcc
     - global route, 3 iterations (probe)
     - not timed
     - not timed
     - not timed
     - 67,070
     - not routed
     - 116,678 before repair
     - 3.83 (with macros)
   * - 2db9bcc
     - global route, 3 iterations, layer adjustments halved (probe)
     - not timed
     - not timed
     - not timed
     - 37,149
     - not routed
     - 116,678 before repair
     - 3.83 (with macros)
   * - ab3a959
     - global placement and three global-routing iterations, north stack, logic in the aging channel
       (probe)
     - not timed
     - not timed
     - not timed
     - 14,530
     - not routed
     - 116,678 before repair
     - 5.25 (die)
   * - ab3a959
     - the same probe, aging channel under a soft blockage, 50 um column gaps
     - not timed
     - not timed
     - not timed
     - 919
     - not routed
     - 116,678 before repair
     - 5.25 (die)
   * - ab3a959
     - placement with scan stitching and setup repair
     - +0.012
     - 0.000
     - +0.051
     - not routed
     - not routed
     - 127,962 with repair
     - 3.77 (with macros)
   * - ab3a959
     - clock trees and timing repair
     - -0.011
     - not summed
     - +0.051
     - not routed
     - not routed
     - 127,962 with repair
     - 3.80 (with macros)
   * - 2975e26
     - global route, 50 iterations at most
     - -1.681
     - -53.24
     - -0.175
     - 0
     - not routed
     - 127,962 with repair
     - 3.80 (with macros)
   * - 2975e26
     - detailed route on 7 threads, stopped in its fourth iteration
     - not timed
     - not timed
     - not timed
     - 0
     - 74,859 after three iterations
     - 127,962 with repair
     - 3.80 (with macros)
   * - 36868e3
     - detailed route on 14 threads, seven iterations
     - not timed
     - not timed
     - not timed
     - 0
     - 875
     - 127,962 with repair
     - 3.80 (with macros)
   * - 6237658
     - routing repair from the first pass, then sign-off on ``6_2_route``
     - -2.143 (sign-off)
     - -98.65 (sign-off)
     - -0.182 at ff, -0.966 at ss (sign-off)
     - 0
     - 0 router, 0 sign-off DRC
     - 127,962 with repair
     - 3.80 (with macros)

   * - ce86593
     - ``make signoff`` from a clean checkout, 150.5 minutes
     - -2.143 (sign-off)
     - -98.65 (sign-off)
     - -0.182 at ff, -0.966 at ss (sign-off)
     - 0
     - 0 router, 0 sign-off DRC
     - 127,962 with repair
     - 3.80 (with macros)

   * - 7661405 netlist, ce86593 outline
     - placement with the fitted wire values, then thirteen settings of the planned clk_core tree
     - +0.013 placed; kept tree -0.063 after repair
     - not timed
     - +0.051 placed
     - not routed
     - not routed
     - not counted
     - 3.79 (with macros)
   * - 7409042 netlist (content of f169cc7)
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 100,043
     - 3.36
   * - 7409042 netlist (content of f169cc7)
     - placement, density 0.62 with inflation capped at 0.75, outline 2,953.7 x 1,653.8 um
     - -0.397
     - not timed
     - +0.049
     - not routed
     - not routed
     - not counted
     - 3.63 (with macros)
   * - 7409042 netlist (content of f169cc7)
     - planned tree, repair in func and in shift
     - -0.583
     - not timed
     - -0.522 func, -0.038 shift
     - not routed
     - not routed
     - not counted
     - 3.68 (with macros)
   * - 7409042 netlist (content of f169cc7)
     - global route, 50 iterations, stopped before detailed routing
     - -13.283 (routed estimate, before repair)
     - not timed
     - -0.771
     - 139,659
     - not routed
     - not counted
     - 3.68 (with macros)
   * - 7409042 netlist, channels 40/40, screen probes (before b5537c7)
     - placement, tree of f169cc7 and a five-iteration global route, five floorplan and screen variants (``routability.rst``)
     - -0.177 placed (kept variant)
     - not timed
     - +0.048 placed
     - 5,979 (kept) to 25,050
     - not routed
     - not counted
     - 3.62 (with macros)
   * - f2b48ba
     - own clk_core tree, clk_rx and clk_tx delayed, func and shift repair (``closure.rst``)
     - -0.116
     - not timed
     - -0.538 func, +0.097 shift
     - not routed
     - not routed
     - not counted
     - 3.67 (with macros)
   * - f2b48ba
     - global route, 15 iterations, then antenna repair
     - -3.969 (routed estimate, no repair)
     - not timed
     - -1.679
     - 3,891
     - not routed
     - not counted
     - 3.67 (with macros)
   * - 15022de
     - detailed routing, in its fifth iteration when recorded (``closure.rst``)
     - not timed
     - not timed
     - not timed
     - 3,891 at global routing
     - 69,204 router violations (iteration 4 at 50%)
     - not counted
     - 3.67 (with macros)
   * - 4815b05 with the 43% floorplan and uniform density
     - global route, 15 iterations (probe, ``routability.rst``)
     - -2.884 (routed estimate, no repair)
     - -434.8
     - -1.891
     - 1,506
     - not routed
     - not counted
     - 3.68 (with macros)
   * - abd529c
     - detailed routing, six iterations (``6_final``); the routing repair stopped with DRT-1231,
       and run again reached 1,096 violations in fourteen iterations before it was stopped
       (``closure.rst``, ``signoff_6_final.rst``)
     - -3.183 (sign-off, ``6_final``)
     - -172.2
     - -0.760 at ss, -0.384 at ff
     - 965 at global routing
     - 12,834 router violations
     - not counted
     - 3.68 (with macros)
   * - b1c5563 (flow scripts)
     - placement screened over the curve tables, tree, global routing, detailed routing of up to
       twenty iterations to ``6_final``, views, model and clock checks (``closure.rst``, Fourth run);
       no routing repair, ECO or sign-off
     - -2.473 (routed estimate at global routing)
     - not read
     - not read
     - 728 at global routing
     - 162 router violations
     - not counted
     - not read
   * - 8944c97 (ECO scripts) on the fourth run's 6_2_route
     - timing ECO: clock step at tt, func at ss with long-wire buffers, func at ff, shift, routing
       of the changed nets (3,674 s, 24 router violations); the antenna repair's reroute was
       stopped; the routed database before it filled and judged by sign-off (``eco.rst``)
     - -1.595 (sign-off; +0.004 in the ECO's own timer)
     - -38.32 (sign-off)
     - +0.057 (sign-off, every mode and corner)
     - not run
     - 1,037 open nets, 28 shorts; 1 npc.2 in DRC
     - not counted
     - 1.10 (sign-off)
   * - 045421a to 5b51d08 (``make eco`` in a clean clone)
     - ``make repair`` of 045421a: synthesis to the routing stage (10 iterations, 7,004 s, 1,076
       violations) and the repair stage of 2190675 (5 iterations, 2,052 s, 847 violations), each
       stage equal to the fourth run's where both ran; ``make eco`` of 5b51d08 started on it at the
       end of the session, not finished
     - -2.473 (routed estimate at global routing)
     - not read
     - not read
     - 728 at global routing
     - 847 router violations in 6_2_route
     - 100,043 after synthesis
     - not read
   * - c50a065 (``make signoff`` in a clean clone; stages to the routing repair under a19b540)
     - release run: synthesis to the routing repair (6,566 s and 826 s, 847 violations), timing
       ECO with the changed nets routed alone and the detailed route stopped after iteration 9
       (1,350 violations), GDS, views, the project's checks and sign-off (``eco.rst``, The release
       run's ECO)
     - -1.804 (sign-off; -0.047 in the ECO's own timer)
     - -133.8 (sign-off)
     - -0.743 at ss, -0.360 at ff (sign-off)
     - 728 at global routing
     - 1,277 rule violations and 329 shorts in sign-off's routing check
     - 100,043 after synthesis
     - not read (the run's record was not written)
   * - 4301d24 (``make signoff`` in a clean clone, empty ``build/``, every stage under ``make``)
     - release run: every stage repeated c50a065's layout (``7_eco.def`` byte for byte the same);
       views read every clock net; project's checks (model check added); sign-off ended SIGNOFF
       FAIL on a stale pending row, faults 5 of 6 (``eco.rst``, The release run of 4301d24)
     - -1.804 (sign-off; -0.047 in the ECO's own timer)
     - -133.8 (sign-off)
     - -0.743 at ss, -0.360 at ff (sign-off)
     - 728 at global routing
     - 1,277 rule violations and 329 shorts in sign-off's routing check
     - 100,043 after synthesis (sign-off counts 100,034)
     - 1.10 cells (sign-off, ``runs/signoff.csv`` at tag v1.0)
   * - 1bb6811 (``make signoff`` in a clean clone, empty ``build/``, every stage under ``make``;
       tagged ``v1.0``)
     - release run: every stage repeated 4301d24's layout (``6_final.def``, ``7_3_shift.odb`` and
       ``7_eco.def`` byte for byte the same); sign-off ended SIGNOFF OPEN, faults 6 of 6, no check
       failed (``eco.rst``, The release run of 1bb6811)
     - -1.804 (sign-off; -0.047 in the ECO's own timer)
     - -133.8 (sign-off)
     - -0.743 at ss, -0.360 at ff (sign-off)
     - 728 at global routing
     - 1,277 rule violations and 329 shorts in sign-off's routing check
     - 100,043 after synthesis (sign-off counts 100,034)
     - 1.10 cells (sign-off, ``runs/signoff.csv`` at tag v1.0)
   * - 1bb6811 with the degamma screen to x = 1,450 um at 60 and two more screens (scratch build)
     - probe 1: placement, tree and global route (``routability.rst``, Screens moved to the
       degamma tables' east end); stopped at global route
     - -3.564 (routed estimate at global routing)
     - not read
     - -1.306 (routed estimate)
     - 3,181 at global routing
     - not routed
     - 100,043 after synthesis
     - not read
   * - 1bb6811 with the degamma screen to x = 1,450 um at 65 and the middle-east screen at 85
       (scratch build)
     - probe 2: placement, tree and global route; stopped at global route
     - -3.954 (routed estimate at global routing)
     - not read
     - -1.052 (routed estimate)
     - 3,885 at global routing
     - not routed
     - 100,043 after synthesis
     - not read
   * - 1bb6811 with antenna repair on the global-route guides (scratch build on the release run's
       placement and tree)
     - trial: global route with the repair, routing, routing repair, ECO, GDS, views, and sign-off
       of the layout checks only (``closure.rst``, Antennas on the guides, routed through the ECO)
     - -3.344 (sign-off)
     - -250.5 (sign-off)
     - -0.984 at ss, -0.414 at ff (sign-off)
     - 728 at global routing
     - 1,471 rule violations and 313 shorts in sign-off's routing check; 485 antenna nets
     - 100,043 after synthesis
     - not read
   * - trial A, commit not in this repository (1bb6811 with the ECO's changed nets kept on their old guides)
     - clean-clone ``make signoff`` resumed at the ECO from the release run's stages (same
       inputs by content), stopped after the GDS; sign-off of slack, electrical, clocks, routing
       and antenna only (``eco.rst``, Changed nets on their old guides)
     - -1.044 (sign-off)
     - -15.86 (sign-off)
     - -0.096 at ss, -0.105 at ff (sign-off)
     - 128 at the ECO's global route (1,244 nets)
     - 2,102 router violations after iteration 9; 1,975 rule violations and 557 shorts in
       sign-off's routing check; 1,374 antenna nets
     - 100,043 after synthesis
     - not read
   * - trial B, commit not in this repository (as trial A, with the kept nets' wires counted by the global route)
     - clean-clone ``make signoff`` resumed at the ECO from the release run's stages, to the end
       (``eco.rst``, Changed nets on their old guides)
     - -1.315 (sign-off)
     - -37.81 (sign-off)
     - -0.514 at ss, -0.277 at ff (sign-off)
     - 1,086 at the ECO's global route (1,244 nets)
     - 1,641 router violations after iteration 9; 1,563 rule violations and 373 shorts in
       sign-off's routing check; 1,374 antenna nets
     - 100,043 after synthesis
     - not read
   * - 1dfd2e3 (mended RTL)
     - clean-clone ``make gds views``, stopped in detailed-routing iteration 9 (``mended.rst``)
     - -4.741 (routed estimate at global route)
     - not read
     - -1.082 (routed estimate)
     - 2,169
     - 29,940 router violations after iteration 8
     - 104,727 after synthesis
     - 0.953 cells after scan (outline 5.110)
   * - 1dfd2e3, probe P2 (west screen removed)
     - placement, trees, global route (``mended.rst``, Placement probes)
     - -2.740 (routed estimate)
     - not read
     - -0.737 (routed estimate)
     - 1,204
     - not routed
     - 104,727 after synthesis
     - 0.953 cells after scan
   * - 1dfd2e3, probe P3 (screen moved onto the degamma tables)
     - placement, trees, global route (``mended.rst``, Placement probes)
     - -4.359 (routed estimate)
     - not read
     - -0.430 (routed estimate)
     - 1,410
     - not routed
     - 104,727 after synthesis
     - 0.953 cells after scan
   * - 1dfd2e3, probe P4 (P2 with u_degamma cells padded)
     - placement, trees, global route (``mended.rst``, Placement probes)
     - -3.987 (routed estimate)
     - not read
     - -0.682 (routed estimate)
     - 1,273
     - not routed
     - 104,727 after synthesis
     - 0.953 cells after scan
   * - 1dfd2e3, probe P5 (P2 with u_degamma and u_regamma cells padded)
     - placement, trees, global route (``mended.rst``, Placement probes)
     - -3.666 (routed estimate)
     - not read
     - -0.497 (routed estimate)
     - 1,245
     - not routed
     - 104,727 after synthesis
     - 0.953 cells after scan
   * - 0c1dc08 (mended RTL, placement P2)
     - clean-clone ``make gds views`` through the timing ECO, GDS and views; no sign-off (``mended.rst``, Run of 0c1dc08)
     - +0.037 (ECO's own timer before its route); -2.784 on sign-off's parasitics of 6_2_route
     - not read
     - +0.102 (ECO's own timer); -0.228 on 6_2_route
     - 883
     - 5,118 router violations after iteration 10, 4,391 after the repair stage, 9,111 after the ECO's route
     - 104,686 after synthesis
     - 0.953 cells after scan (outline 5.110)
   * - 174109c (stages of the run of 0c1dc08)
     - ``make signoff``: SIGNOFF FAIL, crossings failed on the first chain's end (listed in fe5877c), seven checks open (``mended.rst``, Sign-off of the run of 0c1dc08)
     - -4.171 at ss
     - -323.8
     - -1.560 at ss, -0.573 at ff
     - 883
     - 8,535 rule violations, 2,495 shorts; 1,621 DRC errors; 267 LVS shorts
     - 104,677 (sign-off's count)
     - 1.178 cells at sign-off (outline 5.110)
   * - fe5877c (stages of the run of 0c1dc08, timing ECO run again)
     - ``make signoff``: SIGNOFF OPEN, 24 checks pass, seven open, none failed; ``7_eco.odb`` equal byte for byte to the run's (``mended.rst``, Sign-off of the run of 0c1dc08)
     - -4.171 at ss
     - -323.8
     - -1.560 at ss, -0.573 at ff
     - 883
     - the same as 174109c
     - 104,677 (sign-off's count)
     - 1.178 cells at sign-off (outline 5.110)
   * - e5d6943, probes pA, pB, pD (placement settings)
     - global route with 45% of met1 and 35% of met2 held back (``mended.rst``, Curve tables kept whole)
     - -2.867, -2.746, -2.662 routed estimate
     - n/a
     - n/a
     - 20,135, 17,645, 20,642
     - not routed
     - 104,686
     - n/a
   * - e5d6943 with the curve tables kept, probe pE (pB's settings)
     - the same
     - -1.548 routed estimate
     - n/a
     - n/a
     - 1,178
     - not routed
     - 108,715
     - n/a
   * - 767eb03 (probe pF, the flow of that commit)
     - the same
     - -2.679 routed estimate
     - n/a
     - n/a
     - 981
     - not routed
     - 108,715
     - 5.150 outline
   * - 767eb03 (run in a clean clone of a3f7fbf, sign-off of 5ad856d)
     - views, sign-off
     - -1.242 sign-off
     - -21.1 sign-off
     - -0.095 sign-off
     - 981
     - 61 sign-off
     - 108,715
     - 5.150 outline
   * - 5baadfe with runs/probes/corridors_gap70.diff at 50 um gaps, probe P1
     - global route
     - -2.717 routed estimate
     - n/a
     - n/a
     - 2,026
     - not routed
     - 108,715
     - 5.150 outline
   * - 5baadfe with runs/probes/gap70.diff, probe V1
     - global route
     - -1.994 routed estimate
     - n/a
     - n/a
     - 334
     - not routed
     - 108,715
     - 5.156 outline
   * - 5baadfe with runs/probes/corridors_gap70.diff, probe V2
     - global route
     - -2.607 routed estimate
     - n/a
     - n/a
     - 665
     - not routed
     - 108,715
     - 5.156 outline
   * - 39d6543 (make views from an empty build folder, sign-off of 39d6543)
     - views, sign-off
     - -1.490 sign-off
     - -24.2 sign-off
     - -0.190 sign-off
     - 334
     - 0 sign-off
     - 108,715
     - 5.156 outline
   * - 2bbcd31 (ECO and views of 39d6543's run again, sign-off of 060eedf)
     - views, sign-off
     - -1.377 sign-off
     - -24.26 sign-off
     - -0.162 sign-off
     - 334
     - 0 sign-off
     - 108,715
     - 5.156 outline

Records
-------

* ``synthesis.rst``: first synthesis, the full-adder trees and the choice of SEGMENTS.
* ``placement.rst``: the outline derived from the synthesized netlist and the first placement.
* ``timing.rst``: the first timing fixes in the RTL after placement.
* ``clock_tree.rst``: clock tree attempts against the insertion and skew limits, and the planned clk_core tree.
* ``routing.rst``: the first global routing, which overflows over the SRAMs, and routing on the north stack.
* ``floorplan.rst``: the probes that chose the north macro stack.
* ``mutants.rst``: the surviving mutant and the full adders whose inputs are tied to 0.
* ``routability.rst``: narrower channels and placement screens against the global route's overflow.
* ``signoff.rst``: the first full sign-off run, on the routed layout, and ``make signoff`` from a clean checkout.
* ``eco.rst``: the timing ECO: its first trial on the layout of ce86593, and its run on the fourth run's layout with the clock and long-wire steps, judged by sign-off before the antenna repair.
* ``synthesis_trim.rst``: the carry-save trees trimmed to their live columns and the hierarchy flattened.
* ``correlation.rst``: the wire values fitted to sign-off's extraction, and the flow against sign-off.
* ``closure.rst``: the runs of the trimmed netlist: the first, which overflowed at global routing, the second with the screened placement and the own tree, the third on the taller band with the reset trees, which routed, and the fourth with the curve tables screened.
* ``signoff_6_final.rst``: sign-off of the third run's routing-stage database.
* ``mended.rst``: the first run of the mended RTL (commit 1dfd2e3), the placement probes that followed it, the run of commit 0c1dc08 with placement P2 and its sign-off, and a global route of that placement with more of met1 and met2 held back, the probes that kept the curve tables whole (commit 767eb03), the run of 767eb03 with its sign-off, the probes of wider column gaps and of repeaters moved into them, and the run of 39d6543 with 70 um gaps, the clock-step mend of 2bbcd31 and their sign-offs.
