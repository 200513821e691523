Timing ECO
==========

This record holds two runs of the timing ECO: the first trial, on the layout of commit ce86593, and
the run on the fourth run's layout (``closure.rst``, Fourth run), with the clock and long-wire steps
that the trial's misses called for.

First trial
-----------

What was run
^^^^^^^^^^^^

One trial of the timing ECO (``make eco``: ``flow/scripts/eco_repair.tcl`` in three steps, then
``flow/scripts/eco_route.tcl``) on the routed layout 6_2_route of commit ce86593, with sign-off's
own extraction of that layout (``signoff run --only parasitics -D stage=6_2_route``). The repair
steps ran on 2 threads and the routing step on 7, beside a clean ``make signoff`` that held 7 to 14
cores, so the times below are longer than on an idle machine. The trial's 7_eco.odb was not given
to sign-off, and ``make signoff`` still judges 6_2_route.

Each step is an OpenROAD session of its own with sign-off's parasitics, read before the SDC as
sign-off reads them. Nets that an earlier step changed are dropped from those parasitics
(``flow/scripts/spef_drop_nets.py``) and estimated from the placement. The functional mode is
repaired at the slow corner and at the fast corner in separate sessions: with both corners in one
session, the fast corner took the slow latency of clk_cfg up to its divider, and the session read
-1.390 ns of hold at ff where sign-off reads -0.182 ns.

Before the first step the session's timer was checked against sign-off on the same layout and
corner: -2.143 ns of setup and -0.966 ns of hold at ss in the functional mode, equal to sign-off's
figures. It matched only once the session named the tree builder's cells with plain slashes, as
sign-off's copy of the layout does; before that, 472 pins of the regamma table clocks found no
parasitics and setup read -1.917 ns.

Repair steps
^^^^^^^^^^^^

Worst setup and hold slack before and after each step, from the step's own timer:

- func_ss: 1,328 cells resized and 235 buffers for slew and capacitance, 96 resized and 4 buffers
  for setup, 7 hold buffers. Setup -2.143 to +0.100 ns, hold -0.594 to +0.196 ns at ss.
- func_ff: 17 hold buffers. Hold -0.030 to +0.100 ns at ff, setup +3.717 ns unchanged.
- shift (ss and ff in one session): 7 resized, 1 buffer, 755 hold buffers. Hold -2.329 to
  +0.236 ns at ss and -0.932 to +0.100 ns at ff; setup +3.840 to +1.014 ns at ss.

The functional hold figure before repair (-0.594 ns) is with the new bound on the scan link from
clk_rx to clk_cfg (the functional scan constraints, "Bound the scan link from clk_rx to clk_cfg").
Without it, the step found -0.966 ns on that link, and hold repair left it, since the link's setup
between the unrelated periods of clk_rx and clk_cfg gives no room for delay.

Slew misses at ss fell from 10,471 to 217 and capacitance misses from 68 to 23 (the session's own
count). The misses left are on carry chains of the regamma evaluators' carry-save trees (up to
3.41 ns), on the din0 inputs of u_aging_b and on a few wires into the output FIFO; repair_design
did not take them, and why is not yet known.

In the shift step, the legalizer could not place a resized register between locked neighbours
(DPL-0036), and ran again with every cell free.

Routing step
^^^^^^^^^^^^

- 2,484 cells were new, resized or moved, and 6,141 nets lost their wires. The incremental global
  route gave them guides; detailed routing went from 38,789 violations to 0 in 2,527 s.
- check_antennas then found 1,001 nets over the rule. repair_antennas, with every cell locked,
  put 3,461 diodes in free sites on 1,160 nets, and those nets were routed again. That route began
  with 75,545 violations and ended after 20 iterations (5,869 s) with 4, and 177 nets still broke
  the antenna rule.
- After the fill, check_placement failed on the padding of 27 conb_1 cells, which the diodes had
  abutted, and the step stopped before writing 7_eco.odb.

What came next
^^^^^^^^^^^^^^

- Pad conb_1 when the diodes are placed, as when the other cells are, and keep diodes out of the
  rows next to the tie cells.
- Repair antennas in rounds of fewer diodes, or at the incremental global route, so that the reroute
  does not start from 75,000 violations.
- Find why repair_design leaves the carry chains and the u_aging_b inputs.
- Then add the ECO to the sign-off chain (gds, views and the clock check on 7_eco) and judge it with
  ``signoff run -D stage=7_eco``.

ECO on the fourth run's layout
------------------------------

What was run
^^^^^^^^^^^^

The timing ECO on 6_2_route of the fourth run (flow scripts of commit b1c5563 up to routing; 140
router violations), with sign-off's extraction of that layout (``signoff run --only parasitics
-D stage=6_2_route``). The repair steps are those of commit 8944c97: a new first step at tt for
the clock pins (``flow/scripts/eco_clock.tcl``, without the wire repeaters that commit 0fcaee3
added later), then func at ss with the new long-wire buffers (``flow/scripts/eco_wires.tcl``), func
at ff and shift. The routing step is ``flow/scripts/eco_route.tcl`` of that commit, with one round of
antenna repair (commit 4422b01 later made it up to three). Steps ran on 8 threads beside the routing
stage of another run, stage by stage outside make.

Repair steps
^^^^^^^^^^^^

Each step's own timer on sign-off's parasitics; nets that an earlier step changed are estimated
from the placement.

- clock_tt: 1,760 register clock pins over 135 ps at tt on 75 nets (worst 511 ps). Round 0
  upsized 68 drivers (clkbuf_8 leaves to clkbuf_16, clkbuf_4 mixed groups to clkbuf_8) and put 16
  split buffers on nets whose driver was already a clkbuf_16: three clk_tx leaves across the output
  FIFO, one of which also reached the clk_tx reset synchronizer a millimetre away, a clk_rx leaf,
  two degamma table leaves and a clk_cfg leaf. Round 1 found 165 pins on 9 nets (worst 166 ps):
  it upsized 4 more drivers and halved five clk_core leaves of 32 registers that a clkbuf_16 could
  not drive under the target (10 buffers). Round 2 found none. The clock gates' own CLK pins are
  not register pins and were left. This step ran in the first attempt of this ECO, whose later
  steps had no long-wire buffers and which was stopped in its routing step; this run took its
  database.
- func_ss: setup -1.770 ns and hold -0.365 ns before, as sign-off read 6_final (-1.770 ns, hold
  -0.327 ns before the clock step). repair_design took slew misses over 1 ns from 3,323 to 178 and
  capacitance misses from 62 to 4 (536 resized, 75 buffers). The long-wire step then put 472 buffers
  on 351 nets with a load over 0.95 ns and moved the tie cell of u_demura_gain_odd's csb1; setup went
  to -0.823 ns. Setup repair: +0.004 ns (89 resized, 3 buffers); hold repair: +0.136 ns (9 buffers).
  The session's last count, 84 slew and 4 capacitance misses, still gives each split net's driver the
  whole extracted wire.
- func_ff: hold -0.045 to +0.100 ns at ff (9 buffers); setup +3.393 ns.
- shift: hold -0.216 to +0.252 ns at ss and -0.122 to +0.100 ns at ff (271 buffers); 6 slew misses
  left, all on clock nets with long wires and no repeater (clk_core_source_2 at its level-1 buffer,
  1.237 ns; group 64 at the north SRAM clock buffers), which commit 0fcaee3's clock step repeats.

Routing step
^^^^^^^^^^^^

- 1,732 cells were new, resized or moved and 3,828 nets lost their wires. Detailed routing went from
  39,256 violations after its first iteration to 24 after twenty (3,674 s on 8 threads).
- 1,333 nets broke the antenna rule after that route, 1,609 of their 1,899 violating pin layers on
  met3's side-area ratio (limit 400, worst near 1,700): long met3 runs into gates, which end on
  met4 only after the gate's segment is etched.
- With every cell locked, repair_antennas put 3,420 diodes on 1,506 nets. Those nets were then
  routed again, and the router's first iteration read 146,304 violations. Its iterations then took
  about 20 minutes each on 8 threads and fell slowly: 83,829, 76,060, 56,039, 44,003, 37,646,
  33,449 and 30,990 after the eighth, about three hours in. A second copy of the routing step, with
  repair_antennas run on the routed layout as the flow's own detailed-routing script runs it (no
  wires taken off by the script), reached the same 146,304 after its first iteration. Both were
  stopped: neither could end within the session, and the antenna repair's reroute has to change
  before it can serve (see What comes next).
- The routed database before the antenna repair (``eco/7_4_routed.odb``, which the routing step now
  keeps) was filled and written as 7_eco by a scratch script (read, filler_placement, global_connect,
  check_placement, write), and the GDS, the views and sign-off took it (below). It is the timing
  ECO's layout with 24 router violations and the 1,333 antenna nets unrepaired.

Sign-off of that layout
^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/baselard_pcp.toml -j 13`` in a checkout of commit e34d188 with that 7_eco,
its GDS and its views (views script of commit 37d4056, as on main), after its 500 new nets had been
renamed (commit d9ebe1c; before that, the netlist read stopped on a net and a cell of one name).
It ended ``SIGNOFF FAIL``: 21 checks passed; crossings and parasitics failed; routing, antenna,
drc, lvs, slack, clocks, electrical, faults and record were open. The layout is drawn in
``runs/routed_eco.png``, and the run's verdict lines and failing items stand in ``runs/signoff_eco_excerpt.txt``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Figure and cause
   * - routing, parasitics, lvs
     - open, fail, open
     - 1,037 of 121,748 signal nets open: every net that the repair steps made. The routing step's
       incremental global route had given them no guides, so the router never routed them, and the
       nets whose wires came off were routed along their old guides. 28 shorts on met1 to met3,
       most of them one stress net (u_stress/u_aging_g/net4508) routed into the edge of
       u_demura_gain_odd; LVS counts 49 wires at that macro's edge and one short. Commit 5b51d08
       gives the changed nets new guides by a full global route: on the same database two router
       iterations then left no net open.
   * - slack
     - open
     - one item of 48: setup -1.595 ns at ss in func (67 of 29,815 endpoints, TNS -38.32 ns),
       u_input_fifo/rd_bin[1] to itself through u_frame_ctrl's wire buffer, whose old-guided net
       carries 649 fF to a split buffer with an open output (2.05 ns). Every hold item passes (worst
       +0.057 ns), in both modes and at every corner, as do recovery and removal.
   * - clocks
     - open
     - one item of 19: clk_tx's port registers in func at ss, 0.50011 ns from their mean against
       0.5 ns (6 of 94), after the clock step split the clk_tx leaves. Clock pin slew at tt passes
       (it read 510.9 ps on the fourth run's 6_final), and the divider flop, now listed under
       timing offsets, no longer fails the shift mode's port-register limit.
   * - electrical
     - open
     - slew over 1 ns on 191 pins at ss, 30 at tt and 14 at ff (3,323, 242 and 57 on 6_final), the
       worst on the inputs of split buffers whose nets follow old guides; capacitance over on 8 pins
       at ss (the degamma knot comparison, 702.7 fF against 599.7 fF) and 1 at tt.
   * - antenna
     - open
     - 1,333 nets, as the routing step found before its antenna repair.
   * - drc
     - open
     - one npc.2 at (2513.98, 507.54) um; nothing else (the SRAMs are black boxes).
   * - crossings
     - fail
     - the scan_out[7] entry's second name, u_reset_tx.stage2, matched nothing; the entry names only
       the output FIFO again (commit 5b51d08).
   * - faults
     - open
     - five of six faults caught; the model check, which the Liberty fault needs, failed without
       the fault on the open nets (no parasitics for 1,037 drivers).
   * - record
     - open
     - runs/signoff.csv still holds ce86593's figures.

The project's clock check on this layout with its views' SPEF (which lack the open nets): at ss
clk_core 5.012 ns insertion and 1.572 ns skew, clk_cfg 4.735 ns and 0.352 ns, clk_rx 3.182 ns and
0.115 ns, clk_tx 3.903 ns and 0.978 ns; at ff all within the limits (clk_core 1.809 ns, skew
0.580 ns). Against the fourth run's 6_final, the split buffers on clk_tx's leaves and on the clk_cfg
leaf added a stage to part of each tree: clk_tx's insertion rose by 0.47 ns and its skew by
0.45 ns, and clk_cfg's by 0.29 ns. The model check failed at every corner on the open nets.

What comes next
^^^^^^^^^^^^^^^

- Run the ECO again with the full global route (commit 5b51d08) on a routed database of the make
  flow, and check that no net is open before the antenna repair.
- The antenna repair's reroute is the ECO's longest part and did not end in two tries. 1,609 of the
  1,899 violating pin layers are met3 side area: long met3 runs into gates. Cut them at the source
  (diodes placed with the cells on long nets, or repair on the guides ahead of the routing stage's
  detailed route) rather than after routing.
- The clock step's splits cost clk_tx and clk_cfg a stage on part of their trees. Split leaves
  should be balanced against their siblings, or the tree builder's leaves should be sized for the
  routed load (at most about 16 registers on a clkbuf_16 leaf).

ECO in the make flow
--------------------

Routing the changed nets
^^^^^^^^^^^^^^^^^^^^^^^^

``make eco`` on the routing stage's database of a clean clone (flow scripts of commit a6680a9, ECO
scripts with the full global route of commit 5b51d08) repeated the repair steps of the fourth run's
ECO: the clock step upsized 72 drivers, put 26 split buffers after full drivers and 12 repeaters on
long clock wires; func at ss went from -2.517 ns to -1.771 ns of setup after design repair, to
-1.596 ns after 467 buffers on 349 long wires, and to -0.047 ns after setup repair (one endpoint in
u_white), with hold at +0.112 ns; func at ff took hold from -0.120 ns to -0.014 ns (RSZ-0064 on one
scan-data pin, which hold repair does not buffer); shift ended at +0.382 ns of hold at ss and
+0.101 ns at ff. 1,846 cells were new, resized or moved, and 4,090 nets lost their wires.

Its routing step gave every net new guides by a full global route with the routing stage's layer
adjustments, and the detailed router then converged slowly: 57,950 violations after the first
iteration, 4,424 after about the sixth, 2,695 after the tenth and 1,900 after the fifteenth, its
later iterations 13 to 32 minutes each on 14 threads, where the fourth run's ECO, whose unchanged
nets kept the guides that they had been routed in, had gone from 39,256 to 24 in 3,674 s. A machine
stop ended the run there. A global route of the same 4,090 nets on 7_3_shift in a scratch session
found 9,983 overflow units with the stage's adjustments (4,101 on edges with no capacity left) and
2,379 with none, since the routed wires already count against the capacity (commit f05e0e3); the
detailed route with no adjustments read 60,747 violations after its first iteration and was ended by
the next machine stop.

Two ways of routing only the changed nets were then tried in scratch sessions on the routing stage's
guides (``5_1_grt`` of commit 2dbac72), with one buffer added to a routed net in an earlier session,
as the repair steps add theirs:

- ``global_route -start_incremental``, the buffer moved one site and back, ``global_route
  -end_incremental``: the router reported ``rerouting 0 nets`` and the buffer's new net got no
  guides. The incremental route knows only the edits made in its own session after a global route,
  which is why the fourth run's ECO left 1,037 nets open and routed the others along old guides.
- ``grt::add_net_to_route`` for the new net and the net that it split, then ``global_route``: the
  router routed those two nets alone ("Routed nets: 2"), both got guides, and a net that was not
  named kept its own.

On the routing stage's routed database (``6_final`` of commit 2dbac72, 1,076 router violations) the
second way, with the wires of 384 nets taken off and the layer adjustments at zero, gave all 384
guides (47,251 um, 15 overflow units on the edges that the routed wires fill) and left the guides
of a net not named as they were. The routing step now routes the changed nets and every net
without wires this way, and every other net keeps its wires and its guides.

The release run's ECO
^^^^^^^^^^^^^^^^^^^^^

``make signoff`` on a clean clone of commit a19b540 (7 threads a stage, 14 for detailed routing,
its repair and the ECO's routing step). Every stage up to the routing repair repeated the fourth
run's figures: 152,720 router violations after the first iteration, 41,061 after the fourth and
1,076 after the last (iteration 10) in the routing stage (6,566 s), 847 after the repair stage (826 s). The
ECO's steps, each on sign-off's parasitics of 6_2_route:

- clock_tt: 1,760 register clock pins over 135 ps at tt on 75 nets (worst 511 ps), then 165 on 9
  nets (166 ps), then none. 72 drivers upsized; 18 clusters moved to copies of their full leaf
  driver on the driver's input net, so at the same depth of the tree (three clk_tx leaves across
  the output FIFO, two degamma table leaves, a clk_rx leaf, a clk_cfg register leaf and halves of
  clk_core leaves); 12 repeaters on 5 long clock nets.
- func_ss: setup -2.517 ns and hold -0.407 ns before; design repair took slew misses from 3,304 to
  171 and capacitance misses from 62 to 4 (setup -1.771 ns); 467 buffers on 349 long wires
  (-1.596 ns); setup repair to -0.047 ns; hold repair to +0.112 ns.
- func_ff: hold -0.120 ns to -0.014 ns (RSZ-0064), and +0.030 ns after the new mending step put a
  delay cell at u_bridge/host_ack_rdata[3]'s SCD pin.
- shift: hold -0.103 ns to +0.382 ns at ss and -0.093 ns to +0.101 ns at ff; 4 long-wire buffers.

1,860 cells were new, resized or moved and 4,132 nets lost their wires. The global route of those
nets alone ended with 2,916 overflow units (19.4% of the resource in use, routed wires included).
The detailed router's counts after each iteration: 59,567, 15,948, 13,667, 6,206, 3,643, 2,360,
2,046, 1,763, 1,460 and 1,350 after iteration 9, about 43 minutes in; iteration 10 had run 15
minutes on about one core, one worker holding the rest back, when the run was stopped. The routing
step now ends after iteration 9 (commit c50a065), and it was run again by hand from the same
7_3_shift in the release clone, with the stage's stamp then written as make writes it; the counts
repeated to the last violation (3,448 s on 14 threads). The 1,350 left are 987 shorts and 363
spacing violations, 798 of them on met1, 387 on met2, 123 on met3 and 42 on met4. They gather in two
places: 533 in the 200 um square at (1200, 0) um, on the south edge below the degamma tables (nets
such as u_degamma/g_colour[2].knot_slope[112]), and 245 at (1400, 600) um; no other square holds
more than 139.

After the route, 1,316 nets broke the antenna rule, more than the residue of 100 that the step
repairs, so no diode went in. The fill, global_connect and check_placement passed, and 7_eco was
written.

Sign-off of the release run
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make -j2 gds views`` then built the GDS (17 s) and the views (about 7 minutes for the three
corners), the views were copied into ``views/``, and the project's checks ran beside ``signoff run
signoff/baselard_pcp.toml --record``. The run was stopped in its faults check, so faults and record were not
judged, and no verdict and no record were written. The verdict lines and failing items up to there stand in
``runs/signoff_release_excerpt.txt``.

- Passed: rebuilt, design, size, structure, placement, equiv, bench, grid, parasitics (no net
  open, against 1,037 on the fourth run's ECO'd layout), corners, crossings, coverage, macros,
  gatesim, mutants, constrained, exceptions, sdc, power, ir and rtl. Recovery and removal pass at
  every corner in both modes.
- slack: setup -1.804 ns at ss (200 endpoints; regamma table knot_x to its evaluator) and hold
  -0.743 ns at ss, -0.533 ns at tt and -0.360 ns at ff on scan-data pins in u_white, in both
  modes. The ECO's own timer had read -0.047 ns and +0.112 ns before the route; the difference is
  in the route that followed (4,132 nets routed again, 1,350 violations left).
- electrical: slew over 1 ns on 1,075 pins at ss (worst 4.887 ns on u_degamma/_18202_/A2), 160 at
  tt and 66 at ff; capacitance over on 32 pins at ss. The worst lie below the degamma tables, where
  533 of the router's violations gather.
- clocks: clock pin slew 160.9 ps at tt on 33 pins; clk_core's port registers 0.520 ns from their
  mean in func at ss; one port register 1.599 ns from the mean in shift. clk_tx's port registers,
  which failed on the fourth run's ECO'd layout, pass now that full leaf drivers are copied.
- routing: 1,277 rule violations and 329 shorts; lvs: 81 shorts and 57 wires at an SRAM's edge.
- antenna: 1,316 nets.
- drc: 121 m1.2, 68 m2.2, 8 m3.2, 5 m1.7, 4 m4.2, 2 m1.1, 2 m3.1 and one npc.2, at the router's violations (SRAMs as black boxes, density not checked). goals passed; levels not applicable.

The project's checks in the same run: floorplan check PASS (42.9%), scan check PASS (8 chains of
1,533 or 1,534 flops, 0.07%), reset check PASS, clock check FAIL (at ss clk_core 5.520 ns insertion
and 1.864 ns skew, clk_cfg 4.596 ns, clk_tx 3.547 ns, clk_rx 3.240 ns; at ff clk_core's skew
0.678 ns). Against the fourth run's ECO'd layout, the copied leaf drivers took clk_tx from 3.903 ns
and 0.978 ns of skew to 3.547 ns and 0.542 ns, and clk_cfg from 4.735 ns to 4.596 ns.

Where sign-off parts from the ECO's timer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO's timer reads sign-off's extraction of the routed layout for every net that it has not
changed, and estimates the nets that it changed from the placement. On the release run, sign-off's
extraction before the ECO (``build/flow/eco/signoff/parasitics``) and after it (sign-off's
``parasitics``) were compared net by net at ss with ``scripts/spef_growth.py``, the changed nets
being the 3,981 of the func_ss step's ``skip_nets.txt`` (the later steps' few are not in it)::

    changed: 3119 nets in both files, 209.4 pF before, 187.6 pF after; grew by more than 50 fF: 159, by 20 to 50 fF: 159
    kept: 116966 nets in both files, 1287.1 pF before, 1295.3 pF after; grew by more than 50 fF: 0, by 20 to 50 fF: 8
      u_degamma/_09263_: 359.5 fF to 880.3 fF (changed)
      u_degamma/_11349_: 223.0 fF to 728.6 fF (changed)
      u_degamma/_11378_: 112.4 fF to 612.0 fF (changed)

Every net that grew by more than 50 fF is one that the ECO changed and routed again; the wires
that it kept moved by 8 fF in 1,287 pF. The worst setup path of the sign-off starts on one of them:
``u_regamma/g_colour[2].knot_x[117]``, 51.7 fF before the ECO and 199.9 fF after, driven by an
sdfrbp_1 whose output then slews 2.79 ns and takes 2.77 ns. The changed nets were routed again in
the congestion of the region below the degamma tables (2,916 overflow units at the global route),
and the detailed router's rip-up around its violations lengthened them further, by up to 520 fF.
The clock nets that the ECO changed grew the same way: clk_core_level2_0_1 from 499.2 to
592.9 fF and clknet_1_0_0_clk_tx from 107.4 to 453.2 fF. The worst hold path of the sign-off
(-0.743 ns at ss, u_white's s5_scaled_sum[23] into the SCD pin of s5_scaled_sum[16]) is captured
through the ECO's eco_clock_repeater_3 on that level-2 net: the capture leaf's clock arrives at
5.421 ns against the launch leaf's 3.641 ns, the level-2 buffer driving 624 fF at 0.936 ns of
slew. A scratch session on the release run's ``7_3_shift`` that timed the changed nets on the
ECO's own global route (``estimate_parasitics -global_routing`` after the global route of the
changed nets, sign-off's extraction for the rest) read the same -0.012 ns of setup as the
placement estimate, so that reading is no guide. The wire lengths settle where the detours come
from. For the 34 of the 40 most-grown nets that the scratch session found by name,
``report_wire_length`` gave their length on the ECO's global route (the routing step's own
commands: the changed nets' wires taken off, ``grt::add_net_to_route``, ``global_route
-congestion_iterations 15 -allow_congestion``) and on ``7_eco`` after the detailed route, against
their pins' half-perimeter:

============================ ======= ================= ==================
net                          HPWL um global route um   detailed route um
============================ ======= ================= ==================
u_degamma/_09263_            821     5,437             4,160
u_degamma/_11378_            300     3,671             3,174
u_regamma/_15096_            691     3,968             2,657
clknet_1_0_0_clk_tx          1,572   3,340             2,087
median of the 34, to HPWL    1       4.26              3.43
============================ ======= ================= ==================

The global route makes the detours; the detailed router shortens them (median 0.76 of the global
route's length). The same global route with ``-congestion_iterations 0`` gave those nets 1.37 times their half-perimeter (u_degamma/_09263_
1,090 um) and 914,871 um in all against 1,568,342 um, with 18,691 overflow units against 2,916:
the iterations that remove overflow send the changed nets round the region below the degamma
tables, where the routed wires leave the global router almost no capacity.

The detailed router does not settle the shorter guides' overflow. A scratch session ran the ECO's
routing step on the release run's ``7_3_shift`` (the database of 4301d24, which 1bb6811 repeats),
with only ``-congestion_iterations 15`` changed to ``0``, on 7 threads at the lowest priority beside
the release run of 1bb6811 (so its times are not comparable). Its global route gave the same
914,871 um and 18,691 overflow units (5,256 on met1, 3,657 on met2, 6,886 on met3, 2,892 on met4),
and the detailed router's counts were, after each iteration, against the release runs' route of
the same nets on the guides of 15 congestion iterations:

========= ============================= ==============================
iteration ``-congestion_iterations 0``  ``-congestion_iterations 15``
========= ============================= ==============================
0         73,032                        59,567
1         37,615                        15,948
2         35,491                        13,667
3         27,351                        6,206
4         22,657                        3,643
5         19,046                        2,360
6         16,720                        2,046
9         not run                       1,350
========= ============================= ==============================

After iteration 6 it stood at 8.2 times the count of the release runs, falling by about 12% an
iteration, so it could not come near 1,350 within the bound of ten iterations, and it was stopped
there; its timing was not extracted, since a layout with some 15,000 shorts gives sign-off no
figure to compare. Shorter guides on the routed wires' leftover capacity move the congestion from
the global router to the detailed router, which rips up the routed wires of the region below the
degamma tables as well. The congestion itself, which the placement of that region leaves, has to
fall before the ECO's nets can be routed short.

So the difference between -0.047 ns and -1.804 ns lies in a few hundred of the ECO's own nets,
which its global route sends three to ten times their length round the congestion, and whose
placement estimate does not see the detour. Fewer congestion iterations for the changed nets was
run and does not converge (above). Ways to close it, not yet run: timing-driven global routing of
the changed nets (the routing step loads no timing, GRT-0300); keeping the ECO's new cells out of
the congested region, or less cell density below the degamma tables at placement so that the
region has capacity left after routing; or a second ECO round on the routed result with sign-off's
extraction, limited to sizing.

The release run of 4301d24
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` on a clean clone of commit 4301d24, with an empty ``build/`` and the locked limits
beside the clone, from 06:05 to 11:08 UTC on 2026-12-26, 7 threads a stage and 14 for detailed
routing, its repair and the ECO's routing step. No stage was run or stamped by hand. Since commit
c50a065 only the views' SPEF divider, the clock and model checks and the ``signoff`` target (which
now runs ``make check-model`` as well) have changed, so every stage to the ECO repeated the
previous candidate figure for figure, and ``7_eco.def`` came out byte for byte the same:

- stage times: synthesis 137 s, placement 1,290 s, tree 1,201 s, global route 351 s (-2.473 ns
  estimated setup, 728 overflow units), routing 6,971 s (152,720 violations after iteration 0,
  1,076 after iteration 10), repair 773 s (847), ECO 3,728 s (its detailed route 2,845 s: 59,567
  violations after iteration 0, 1,350 after iteration 9; 1,316 antenna nets, repair skipped), GDS
  14 s, views 372 s. Placement and the tree ran slower than in the previous run while scratch
  sessions shared the machine.
- ECO steps as before: clock_tt 72 drivers upsized, 18 copies, 12 repeaters; func_ss setup
  -2.517 ns to -0.047 ns and hold to +0.112 ns in its own timer; func_ff hold +0.030 ns after
  mending; shift hold +0.382 ns at ss and +0.101 ns at ff.
- the views equal the committed ones (sign-off's ``rebuilt`` passed on all 8), and the views'
  session read every net of its SPEF (no warning 1650).

The project's checks in the run: floorplan check PASS (42.9%), scan check PASS, reset check PASS,
model check PASS at ss, tt and ff (worst at ss: setup +0.338 ns at cfg_awvalid against 0.727 ns,
hold +0.200 ns at rx_pixel0[22] against 0.404 ns, clk_core latency -0.249 ns against 0.364 ns),
clock check FAIL (at ss clk_core 5.520 ns and 1.572 ns of skew, clk_cfg 4.596 ns, clk_tx 3.547 ns,
clk_rx 3.240 ns and 0.595 ns; at ff all pass, clk_core 1.999 ns and 0.560 ns). With every clock
net now read from the SPEF, clk_core's skew fell from the 1.864 ns at ss and 0.678 ns at ff that
the previous SPEF gave on the same layout.

``signoff run signoff/baselard_pcp.toml --record`` then ended **SIGNOFF FAIL** (excerpt in
``runs/signoff_release_excerpt.txt``, figures in ``runs/signoff.csv`` as committed from this run):

- Passed (23): lock (the locked limits beside the clone were compared), rebuilt (8 of 8), design,
  size, structure, placement, equiv, grid, bench, macros, crossings, coverage, gatesim, mutants,
  parasitics, corners, power, ir, exceptions, constrained, sdc, rtl and goals; frozen and levels
  not applicable. Recovery and removal pass at every corner in both modes.
- Open, each on its pending row, with the previous candidate's figures to the last digit: slack
  (setup -1.804 ns at ss, 200 of 29,815 endpoints; hold -0.743 ns at ss, -0.533 ns at tt, -0.360 ns
  at ff), electrical (1,075 slew pins at ss), clocks (160.9 ps at tt on 33 pins; port registers
  0.520 ns in func and 1.599 ns in shift), routing (1,277 rule violations, 329 shorts), lvs (81
  shorts, 57 wires at an SRAM's edge), drc (121 m1.2, 68 m2.2 and smaller counts), antenna (1,316).
- faults: 5 of 6 caught. liberty_arc_removed was not: the fault's copy had its model cut, but the
  model check, started from inside ``make signoff``, took the absolute BUILD that make exports and
  read the real views, passed, and did not print the expected line. The check now finds the project
  from its own place (commit 6daed43); the faults check run alone with it on the release run's
  build, with the paths that make exports set as make sets them (``signoff run
  signoff/baselard_pcp.toml --only faults``, 727 s), caught all six and failed only on the fault's
  pending row, since removed.
- record: failed on a stale pending row. ``--record`` wrote the run's figures, so the record check
  had nothing to fail, and sign-off fails a pending row with nothing under it ("nothing fails under
  the pending row baselard_pcp:record: remove the row"). Without that row the run would have
  ended SIGNOFF OPEN. The row is gone.


The release run of 1bb6811
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` on a clean clone of commit 1bb6811, with an empty ``build/`` and the locked limits
beside the clone, from 11:53 to 17:00 UTC on 2026-12-26, 7 threads a stage and 14 for detailed
routing, its repair and the ECO's routing step. No stage was run or stamped by hand. Since commit
4301d24 only the model check's way of finding the project and the records have changed, so every
stage repeated the previous release run: ``6_final.def``, the ECO's ``7_3_shift.odb`` and
``7_eco.def`` came out byte for byte the same.

- stage times: synthesis 128 s, placement 927 s, tree 993 s, global route 354 s, routing 6,893 s,
  repair 844 s, ECO 3,900 s (its detailed route again 59,567 violations after iteration 0 and 1,350
  after iteration 9), GDS 16 s, views 478 s. A scratch session of the ECO's routing step (above,
  Where sign-off parts from the ECO's timer) ran at the lowest priority beside it until the ECO
  began.
- the project's checks: floorplan check PASS (42.9%), scan check PASS (eight chains of 1,533 or
  1,534 flops, 0.07%), reset check PASS, model check PASS at ss, tt and ff (worst at ss: setup
  +0.338 ns at cfg_awvalid against 0.727 ns, hold +0.200 ns at rx_pixel0[22] against 0.404 ns,
  clk_core latency -0.249 ns against 0.364 ns), clock check FAIL (at ss clk_core 5.520 ns and
  1.572 ns of skew, clk_cfg 4.596 ns, clk_tx 3.547 ns, clk_rx 3.240 ns and 0.595 ns; at ff all
  pass, clk_core 1.999 ns and 0.560 ns).

``signoff run signoff/baselard_pcp.toml --record`` then ended **SIGNOFF OPEN** (excerpt in
``runs/signoff_release_excerpt.txt``; ``--record`` wrote ``runs/signoff.csv`` equal, figure for
figure, to the one committed from the release run of 4301d24; it stands at tag v1.0):

- Passed (24): lock (the locked limits beside the clone were compared), rebuilt (8 of 8), design,
  size, structure, placement, equiv, grid, bench, macros, crossings, coverage, gatesim, mutants,
  parasitics, corners, power, ir, exceptions, constrained, sdc, rtl, goals and faults (6 of 6, 755
  s: the model check now reads the fault's copy of the views and catches liberty_arc_removed);
  frozen, levels and record not applicable. Recovery and removal pass at every corner in both
  modes.
- Open, each on its pending row, with the figures of the release run of 4301d24 to the last digit:
  slack (setup -1.804 ns at ss, 200 of 29,815 endpoints; hold -0.743 ns at ss, -0.533 ns at tt,
  -0.360 ns at ff), electrical (1,075 slew pins at ss), clocks (160.9 ps at tt on 33 pins; port
  registers 0.520 ns in func and 1.599 ns in shift), routing (1,277 rule violations, 329 shorts),
  lvs (81 shorts, 57 wires at an SRAM's edge), drc (121 m1.2, 68 m2.2 and smaller counts), antenna
  (1,316).
- Failed: none. The block is not signed off, so ``signoff run --release`` was not run. Commit
  1bb6811 is tagged ``v1.0`` as the commit whose clean ``make signoff`` this records.

Changed nets on their old guides
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The release run's ECO gave all 4,132 nets that it changed to the global router, on the capacity
that the routed wires leave, and its congestion iterations sent them round the region below the
degamma tables (above). The routing stage's own global route had settled every net's guides at
once, and those guides are still in the database: of the 4,132 changed nets, 3,191 kept them, and
the other 941 are the repair steps' new nets, which have none. 1,938 of the 3,191 have every pin
inside their guides, and 882 more have none further than 10 um from them (the legalizer's moves).

Trial A (the scripts of 1bb6811 with the change given at the end of this section; its commit
was on a local branch that this repository does not hold): a changed net whose pins all lie within two global-route cells
(13.8 um) of its old guides keeps them, and only the 941 new nets and the 303 nets whose pins
moved further go to the global router (1,244 nets). ``make signoff`` in a clean clone of that
commit, with the release run's stages up to ``6_2_route`` taken over by their content stamps
(their inputs are byte for byte those of 1bb6811), repeated the ECO's repair steps figure for
figure and routed:

- global route of the 1,244 nets: 128 overflow units and 384,364 um (the release run: 4,132 nets,
  2,916 units, 1,568,342 um);
- detailed route, violations after each iteration: 57,349, 25,698, 22,194, 13,231, 8,834, 6,104,
  4,798, 3,729, 2,880 and 2,102 after iteration 9 (4,997 s on 14 threads; the release run 1,350);
  1,374 antenna nets after it (1,316).

The run was stopped after the GDS, and sign-off judged its ``7_eco`` in part (``signoff run
--only parasitics,slack,electrical,clocks,routing,antenna``; lvs, drc and the rest not run; excerpt
in ``runs/signoff_eco_guides_trial_a_excerpt.txt``, layout in ``runs/routed_eco_guides_trial_a.png``,
drawn by ``scripts/layout_picture.py`` from the trial's ``7_eco.def``):

========================= ============================== ==============================
Check                     release run (1bb6811)          trial A
========================= ============================== ==============================
setup at ss, func         -1.804 ns, 200 endpoints,      -1.044 ns, 48 endpoints,
                          TNS -133.8 ns                  TNS -15.86 ns
hold at ss / tt / ff      -0.743 / -0.533 / -0.360 ns    -0.096 / -0.124 / -0.105 ns
slew over 1 ns ss/tt/ff   1,075 / 160 / 66 pins          231 / 18 / 6 pins
capacitance over at ss    32 pins                        5 pins
clocks                    clock pin slew 160.9 ps at tt; only the shift mode's port
                          port registers 0.520 ns (func) registers, 1.506 ns against 1.5
                          and 1.599 ns (shift)
routing rule violations   1,277 and 329 shorts           1,975 and 557 shorts
antenna nets              1,316                          1,374
========================= ============================== ==============================

Short guides took away most of the detours that limited timing and slew: the worst setup path
(regamma knot_x[107] of colour 3 into its evaluator) and the worst hold path (a degamma scan-data
pin) now lie where the router's violations gather, and the clock-pin slew and the functional
port-register spread pass. But the global router had routed the new nets on room that the kept
nets' routes needed, since those nets had no wires while it ran, and the detailed router fell
more slowly than the release run's from iteration 1 on (25,698 against 15,948).

Trial B (a second commit on the same branch, not in this repository; the same rule for keeping guides): the
kept nets keep their old wires
while the global router routes the other 1,244, so that it counts the room that they will take
again, and lose them just before the detailed route. ``make signoff`` in a second clean clone, with
the same stages taken over, ran to the end:

- global route of the 1,244 nets: 1,086 overflow units and 633,102 um;
- detailed route: 50,981, 19,411, 17,026, 8,415, 4,764, 3,264, 2,662, 2,206, 1,852 and 1,641 after
  iteration 9 (4,112 s; ECO stage 5,204 s against the release run's 3,900 s); 1,374 antenna nets;
- sign-off ended SIGNOFF FAIL with 23 checks passed, faults 6 of 6, and rebuilt the only failing
  check (excerpt in ``runs/signoff_eco_guides_trial_excerpt.txt``;
  layout in ``runs/routed_eco_guides_trial.png``). ``rebuilt`` failed because the committed views
  are the release run's and this layout's differ, as they must.
- the project's checks in the same run: floorplan, scan, reset and model checks PASS, clock check
  FAIL (table below). The picture is drawn by ``scripts/layout_picture.py`` from the trial's
  ``7_eco.def``, with the arguments that ``make routed-picture`` gives it.

========================= ============================== ==============================
Check                     release run (1bb6811)          trial B
========================= ============================== ==============================
setup at ss, func         -1.804 ns, 200 endpoints,      -1.315 ns, 86 endpoints,
                          TNS -133.8 ns                  TNS -37.81 ns
hold at ss / tt / ff      -0.743 / -0.533 / -0.360 ns    -0.514 / -0.394 / -0.277 ns
slew over 1 ns ss/tt/ff   1,075 / 160 / 66 pins          329 / 45 / 22 pins
capacitance over at ss    32 pins                        8 pins
clock pin slew at tt      160.9 ps on 33 pins            passes
port registers            0.520 ns (func), 1.599 ns      0.544 ns (func), 1.604 ns
                          (shift)                        (shift)
routing rule violations   1,277 and 329 shorts           1,563 and 373 shorts
LVS                       81 shorts, 57 SRAM-edge wires  97 shorts, 56 SRAM-edge wires
DRC                       211                            325 (204 m1.2, 101 m2.2)
antenna nets              1,316                          1,374
clock check at ss         clk_core 5.520 ns, 1.572 ns    clk_core 5.292 ns, 1.367 ns;
                          skew; clk_tx 3.547 ns, 0.542   clk_tx 3.934 ns, 0.905 ns
========================= ============================== ==============================

Neither trial is kept. Both take the changed nets' detours away and with them most of the timing
and slew that the release run's ECO lost on its route, but both leave more router violations,
shorts and antenna nets, gathered below the degamma tables as before (in 200 um squares: 742 of
trial B's 1,641 at (1,200, 0) um, below the degamma tables, where the routing repair stage had
already left 459 of its 847). Trial A routes short and collides; trial B lets the global router see
the room, and the new nets then detour (633,102 um against 384,364) and the router ends between
the two. Read together, the three runs say that the room that the ECO's nets need below the degamma
tables is not there, however the global router hands it out, so that the ECO's routing trades
timing against router violations and does not win both. The router's violations, with the shorts
and the DRC and LVS errors at them, are the class furthest from closure, so the flow keeps the
release run's ECO routing.
The trials' figures stand in ``signoff/pending`` and ``closure.rst`` (Attempts by class) as the best
that a routed layout of this placement has reached for setup, hold, slew and clock pin slew. The
change of each trial is the whole of it: in ``flow/scripts/eco_route.tcl`` of 1bb6811, a changed
net that has guides and no pin further than 13.8 um (Manhattan, from the pin's centre to the
nearest guide box) from them is left out of the nets given to ``grt::add_net_to_route`` and keeps
its guides; in trial A every changed net loses its wires before the global route, in trial B only
the nets given to the global router do, and the kept nets lose theirs after it. clk_tx's insertion
and skew grew in trial B (3.934 ns and 0.905 ns against 3.547 ns and 0.542 ns); which of its nets
grew was not traced.
