# Baselard-PCP

Baselard-PCP is the panel compensation pipeline of an RGBW OLED timing controller. It takes two RGB
pixels per cycle from the display receiver, linearizes them, splits out white, applies demura, aging
and peak-luminance gains, accumulates the stress of each 64 x 64 zone, and returns two RGBW pixels per
cycle to the transmitter. It serves a 1920 x 1080 panel at 60 Hz in sky130 at 82.5 MHz, with nine
SRAM macros and four clocks, as one flat block, `baselard_pcp`.

The block is **not signed off**, and the RTL at this commit has **no signed-off layout yet**. Since
release 1.0, commit 1dfd2e3 mends three faults that the bench now shows (a whole frame lost after an
incomplete frame or a mid-frame stop of clk_rx, the first frame after a reset of the receiver
dropped, and the memory banks' selects cleared by rst_n between clock edges), and commit 5ce3050
asserts that the selects change only at a clock edge (section Changes since release 1.0). The first
run of the mended RTL (commit 1dfd2e3) overflowed at global route by 2,169 units and was stopped in
detailed routing; the flow now places without the screen west of the degamma tables (probe P2,
commit a493787). A clean-clone `make gds views` of commit 0c1dc08, which places that way, gave 883
overflow units at global route (release 1.0: 728), 5,118 router violations after the routing
stage's ten iterations and 4,391 after the repair stage's five (release 1.0: 1,076 and 847). Its
timing ECO's own timer read +0.037 ns of setup and +0.102 ns of hold at ss before its route, whose
detailed router stopped after iteration 9 with 9,111 violations (release 1.0: 1,350), most of them
met1 and met2 shorts below the degamma tables, and 1,398 nets break the antenna rule
(`runs/mended.rst`, section Run of 0c1dc08). That layout, `7_eco`, is drawn in
`runs/routed_mended.png`; its GDS and views were built, and **sign-off has not been run on it**.
The layout, sign-off and
layout-picture figures below are release 1.0's, of the RTL of 1bb6811.

Release 1.0 is the tag `v1.0` on commit 1bb6811. `make signoff`
on a clean clone of that commit, with an empty `build/`, ran every stage from synthesis to the
timing ECO, the GDS, the views, the project's five checks and `signoff run`, which ended **SIGNOFF
OPEN** with no failing check (`runs/signoff_release_excerpt.txt`, `runs/signoff.csv`; run record
Timing ECO, section The release run of 1bb6811). Its layout repeats byte for byte that of the
previous release run (commit 4301d24). Recovery, removal, the restart test, the reset tests,
gate-level simulation, equivalence, crossings, parasitics, power, IR drop, the rebuilt views, the
locked limits and all six deliberate faults passed. Open are setup (-1.804 ns at ss through the
regamma curve tables), hold (-0.743 ns at ss on scan-data pins in u_white), slew on 1,075 pins at
ss, clock pin slew (160.9 ps at tt on 33 pins) and two port-register spreads, 1,316 antenna nets,
and the 1,350 router violations that the ECO's bounded detailed route left (sign-off counts 1,277
rule violations and 329 shorts), with the LVS shorts and DRC errors at them. The ECO's own timer
read -0.047 ns of setup and +0.112 ns of hold before its route; its global route sends the nets it
changed round the congestion below the degamma tables at 4.26 times their half-perimeter (median),
and the worst setup and hold paths of the sign-off run through such nets; routing them on shorter
guides left the detailed router at 16,720 violations after iteration 6 (`runs/eco.rst`, section
Where sign-off parts from the ECO's timer). Screens that lowered the cell density there took the
overflow elsewhere at global route (3,181 and 3,885 units against 728; `runs/routability.rst`,
section Screens moved to the degamma tables' east end). Two trials that routed the ECO's changed nets on the
routing stage's own guides (trials A and B: the scripts of
1bb6811 with the ECO's routing step changed as `runs/eco.rst` gives in full, committed on a branch that this repository does not hold; each a clean-clone `make signoff`
resumed at the ECO from the release run's stages) took most of those detours away (setup -1.044 ns and -1.315 ns, slew
over on 231 and 329 pins at ss, clock pin slew passing) but left more router violations (2,102 and
1,641 after iteration 9, against 1,350), so the flow does not keep them (`runs/eco.rst`, section
Changed nets on their old guides). The requirements' hand-off condition (recovery, removal
and the restart test met) holds for what those checks judge, but the block is not signed off, so
the hand-off goes on from this best routed database as the requirements allow.
`views/` holds the release run's LEF, Liberty models, SDC files and pin order.

![Routed layout of the release run](runs/routed_release.png)

The picture is drawn by `scripts/layout_picture.py` (as `make routed-picture` runs it) from the
`7_eco.def` of the release run of 1bb6811.

Earlier layouts are drawn in `runs/routed_eco.png` (the fourth run after its ECO),
`runs/routed_fourth.png` and `runs/routed.png` (commit abd529c). The placements of the run of
1dfd2e3 and of probe P2 are drawn in `runs/placed_mended.png` and `runs/placed_mended_p2.png`. The trials not kept are drawn in
`runs/routed_antenna_trial.png` (antenna repair on the guides) and `runs/routed_eco_guides_trial_a.png`
and `runs/routed_eco_guides_trial.png` (trials A and B of the ECO's routing on old
guides).

## Changes since release 1.0

Each fault below has a bench test that fails on the RTL of commit 3d070b3 (release 1.0's RTL) and
passes on this commit's (`make bench` of this commit: lock, design and bench pass, 9 runs).

| Fault | Mend | Test |
|---|---|---|
| The whole frame after an incomplete frame, or after a mid-frame stop of clk_rx with the lock held, is lost: the frame gap restarted at the abandonment and the input FIFO filled while line 0 was fetched | gaps count from the last pair read; input FIFO of 32 pairs (1dfd2e3) | `test=incomplete` (16 misses on 3d070b3) |
| The first frame after a reset of the receiver (rst_n, lock loss, standby) is dropped as BLANKING | the receiver's blanking count leaves reset full; a hold starts no gap (1dfd2e3) | `test=receiver` (20 misses on 3d070b3) |
| rst_n between clk_core edges changes a bank's select at a time unrelated to its clock, which can leave the addressed word undefined | the selects' flops clear at a clk_core edge (1dfd2e3); assertions `a_select_at_edge` in the demura fetch and the stress accumulator (5ce3050) | `test=banks`, and the deliberate fault `bank_select_async_clear`, on which test=resets, test=host and test=banks fail |
| The scan shift simulation judged the placed netlist, not the one handed off | `make check-scan` shifts the hand-off netlist that the views stage writes from `7_eco`, within `make signoff` (3c816d5) | passes on the hand-off netlist of the run of 0c1dc08 (its `7_eco`: 8 chains of 1,660 or 1,661 flops); fails with one link broken |

The interface page, the specification and the integration notes state the behaviour at the ports
that these changes give (commit 264380c).

## Targets and results

Routed and sign-off figures come from `signoff run` in the release run (`make signoff` of commit
1bb6811) and from the project's checks in the same run (`make check-floorplan`, `check-scan`,
`check-clocks`, `check-reset`, `check-model`). Bench, mutant, coverage and gate-level figures come
from the same sign-off run. The layout of this run repeats, figure for figure, those of the release
run of 4301d24 and of the earlier candidate c50a065, whose stage scripts are the same.
RTL was frozen at commit 7409042; the changes since (1dfd2e3, 5ce3050) each answer a failing test
(section Changes since release 1.0).

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Sustained throughput | 148.5 Mpixel/s at least | 164.91 Mpixel/s, the same on the mended RTL | bench `test=workload`, release run (1bb6811); `make bench` of 093bdf7 | met |
| Restart test | clk_rx, clk_tx and standby stopped 8 times each, under 50,000 cycles, output equal to the model | passes on the RTL, the synthesized and the routed netlist of 1bb6811; on the mended RTL it passes, with `test=incomplete` and `test=receiver` for stops and resets that break a frame; no netlist of the mended RTL simulated yet | sign-off `bench`, `gatesim`, release run (1bb6811); `make bench` of 093bdf7 | met in simulation on the RTL |
| Reset tests | each reset alone, at its minimum length, in mid-traffic | passes | sign-off `gatesim`, release run (1bb6811) | met in simulation |
| Reset to known outputs | no control output unknown after reset | 15 outputs known in every sample | `make check-reset`, release run (1bb6811) | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20, in the release run and on the mended RTL and bench | sign-off `mutants`, release run (1bb6811); `make bench` of 093bdf7 | met |
| Coverage | 90% of lines and branches | 99.0% of lines (1,019 of 1,029), 98.6% of branches (437 of 443) on the mended RTL and bench; passes in the release run | sign-off `coverage`, `make bench` of 093bdf7 | met |
| Cells | about 38,000 (size check: 114,000 logic cells at most) | 100,043 cells; 104,727 for the mended RTL of 1dfd2e3 and 104,686 for that of 0c1dc08 (`runs/mended.rst`) | synthesis of 7409042, 1dfd2e3 and 0c1dc08 | below the size check; 2.7 times the plan, open |
| Starting utilization | 45% | 42.9% by the floorplan check | `make check-floorplan`, release run (1bb6811) | within the check's 3 points; 2 points under the target for routability (`runs/routability.rst`) |
| Outline | near 1.6:1, long side south; 5.26 mm2 at most | 2,953.7 x 1,689.1 um (4.989 mm2), 1.75:1 | floorplan | area met; the aspect is the derived one, as the SRAM rows set the width |
| Scan | eight chains within 10% | 8 x 1,533 or 1,534 flops, 0.07% spread; shift simulation of the placed netlist passes (release run); the mended RTL gives 8 x 1,660 or 1,661 flops, 0.06%, and `make check-scan` shifts every chain of the hand-off netlist of the run of 0c1dc08 (written by its views stage from `7_eco`), which passes | `make check-scan`, release run (1bb6811); run of 0c1dc08 | met in simulation; that layout is not signed off |
| Setup at ss_100C_1v60 | 0 ns | -1.804 ns, 200 of 29,815 endpoints (TNS -133.8 ns), regamma table knot_x to its evaluator; -0.047 ns in the ECO's own timer before routing; -1.044 ns (trial A) and -1.315 ns (trial B) of the ECO's routing on old guides, not kept (`runs/eco.rst`) | sign-off `slack`, release run (1bb6811) | missed |
| Hold | 0 ns with 50 ps uncertainty, ss to ff | -0.743 ns at ss, -0.533 ns at tt, -0.360 ns at ff, on scan-data pins in u_white (28 to 121 endpoints a mode and corner); +0.112 ns at ss and +0.030 ns at ff in the ECO's own timer; -0.096 ns (trial A) and -0.514 ns (trial B) at ss, not kept (`runs/eco.rst`) | sign-off `slack`, release run (1bb6811) | missed |
| Recovery and removal | met on every asynchronous reset pin | met at every corner in both modes | sign-off `slack`, release run (1bb6811) | met |
| Clock insertion | 3.5 ns, 4.0 ns for clk_cfg | at ss: clk_core 5.520 ns, clk_cfg 4.596 ns, clk_rx 3.240 ns, clk_tx 3.547 ns | `make check-clocks`, release run (1bb6811) | missed on clk_core, clk_cfg and clk_tx |
| Clock skew | 0.6 ns per domain | clk_core 1.572 ns at ss and 0.560 ns at ff; clk_rx 0.595 ns, clk_tx 0.542 ns, clk_cfg 0.187 ns at ss (every clock net read from the views' SPEF) | same | missed on clk_core at ss |
| Clock pin slew | 150 ps at tt | 160.9 ps on 33 of 12,270 pins; passes in trials A and B of the ECO's routing on old guides, not kept (`runs/eco.rst`) | sign-off `clocks`, release run (1bb6811) | missed by 10.9 ps |
| Port registers | 0.5 ns from their mean (1.5 ns in shift) | clk_core 0.520 ns at ss (2 of 15), shift 1.599 ns (1 of 12,266); clk_tx passes | sign-off `clocks`, release run (1bb6811) | missed on two items |
| Routing | met1 to met4, no overflow, no violation | 728 overflow units at global routing (883 in the run of 0c1dc08, whose routing and repair stages left 5,118 and 4,391 router violations, `runs/mended.rst`); 1,277 rule violations and 329 shorts after the ECO's detailed route (1,350 router violations after iteration 9, where it stops); no net open; trials A and B of the ECO's routing on old guides left 2,102 and 1,641 router violations, and trial B 1,563 rule violations and 373 shorts at sign-off (`runs/eco.rst`) | `make grt`, sign-off `routing`, release run (1bb6811) | missed |
| Static IR drop | 3% per rail at 8 mW per SRAM | 0.08% on VDD and on VSS (1.27 mV) at 192 mW | sign-off `ir`, `power`, release run (1bb6811) | met, estimate |
| LVS | clean | 81 shorts (one of them joins VDD and VSS through a net at _39_) and 57 wires touching an SRAM's inner met1, all at the router's violations; no open (SRAMs as black boxes) | sign-off `lvs`, release run (1bb6811) | missed |
| DRC | none | 121 m1.2, 68 m2.2, 8 m3.2, 5 m1.7, 4 m4.2, 2 m1.1, 2 m3.1 and one npc.2, at the router's violations (SRAMs as black boxes, density not checked) | sign-off `drc`, release run (1bb6811) | open |
| Antennas | none | 1,316 nets, more than the 100 that the ECO repairs; four ways of repairing them tried (`runs/closure.rst`, `runs/eco.rst`); repair on the global-route guides, routed through the ECO in a trial (the scripts of 1bb6811 with that repair added, on the release run's placement) left 485 nets at sign-off but setup at -3.344 ns and 1,471 rule violations, so the flow does not keep it (`runs/closure.rst`, Antennas on the guides, routed through the ECO) | sign-off `antenna`, release run (1bb6811) | missed |
| Slew and capacitance | 1 ns; the Liberty limits | slew over on 1,075 pins at ss (worst 4.887 ns in u_degamma), 160 at tt, 66 at ff; capacitance over on 32 pins at ss; 231 slew pins at ss in trial A and 329 in trial B of the ECO's routing on old guides, not kept (`runs/eco.rst`) | sign-off `electrical`, release run (1bb6811) | missed |
| Gate-level simulation | every bench run on the synthesized and the final netlist | all pass | sign-off `gatesim`, release run (1bb6811) | met |
| Equivalence | final netlist equal to synthesis and to the RTL | both pass | sign-off `equiv`, `rtl`, release run (1bb6811) | met |
| Crossings, structure | every crossing listed and clean | both pass | sign-off `crossings`, `structure`, release run (1bb6811) | met |
| Parasitics | every net extracted | passes at ss, tt and ff: no net open | sign-off `parasitics`, release run (1bb6811) | met |
| Early sign-off | constraints and taps on the placed database | SIGNOFF PARTIAL with no failing item | `make early` (CI trial of 2dbac72) | met |
| Timing models | each corner's model within its stated tolerance of the block | ss, tt and ff pass; worst setup +0.338 ns at cfg_awvalid (limit 0.727), hold +0.200 ns at rx_pixel0[22] (limit 0.404), clk_core latency -0.249 ns (limit 0.364), at ss | `make check-model`, release run (1bb6811) | met |
| Deliberate faults | each caught by a check | 6 of 6 in the release run; the seventh, `bank_select_async_clear`, caught by sign-off's `faults` in a partial run on 0c1dc08 without a build (the assertion in pcp_stress_accum fails test=resets, seed 3); in that run `reset_sync_one_stage` and `liberty_arc_removed` could not run, as they need built files | sign-off `faults`, release run (1bb6811); `signoff run --only faults` of 0c1dc08 | met for the six in the release run; the seventh caught, not yet in a full run |

Figures that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are
estimates. The runs and their records are in `runs/index.rst`; every open item stands in
`signoff/pending` with its figure.

## Using the repository

| Command | What it does |
|---|---|
| `make bench` | sign-off of the lock, `design.json`, the testbench, mutants and coverage on the RTL |
| `make synth` | synthesis through OpenROAD-flow-scripts |
| `make place` | floorplan, scan replacement, power grid, placement with scan stitching and setup repair |
| `make report` | timing at ss_100C_1v60 and ff_n40C_1v95 after placement |
| `make cts`, `make grt`, `make route`, `make repair`, `make gds` | clock trees, global routing, detailed routing (ten iterations), five more routing iterations in a session of their own, GDS |
| `make eco` | timing ECO on the routed layout: sign-off extraction, then repair in four sessions on sign-off's parasitics (register clock pin slew and long clock wires at tt; func at ss with long-wire buffers; func at ff; shift), then a global route of the changed nets alone and their detailed route, and antenna diodes when at most 100 nets break the rule; its `7_eco` database is what the GDS, the views, the clock check and sign-off take |
| `make views` | LEF, Liberty, SPEF (calibre rules, as sign-off extracts) for each corner, netlist, SDC and pin order from the ECO's database |
| `make check-floorplan` | utilization, keep-outs, orientations, pins, layers and scan chain balance |
| `make check-scan`, `make check-clocks`, `make check-reset` | scan shift simulation of the hand-off netlist (the views stage's, from `7_eco`), skew and insertion, four-state reset simulation |
| `make check-model` | each corner's Liberty model at a one-instance top against the routed netlist with its SPEF, port by port |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything from a clean checkout to GDS and views, the project's checks and the full sign-off, whose figures it writes to `runs/signoff.csv` |
| `make ci` | what CI runs (`bash .ci/run`): the bench, mutants and coverage, then placement without its repairs (`PLACE_REPAIR=0`), the floorplan check, early sign-off and the reset check; 16 minutes in a clean-clone trial of 8f5080d, with an empty HOME |

The test command is `bash .ci/run`. A stage runs again only when the content of its inputs changes.
Results go to `build/`, which you can make a link to a larger disk.

The tools are those installed on the machine: OpenROAD, Yosys with its built-in slang front end,
Verilator, Icarus Verilog, OpenROAD-flow-scripts, KLayout, the sky130A kit and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Documents

- `doc/specification.rst`: the design, its arithmetic, clocks, clock trees, resets, floorplan and targets
- `doc/interface.rst`: ports, register map, memory banks and behaviour at the ports
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/integration.rst`: notes for the chip's top level
- `doc/release_1.0.rst`: what release 1.0 holds, its figures and its open items
- `runs/index.rst`: the table of runs and their records; `runs/mended.rst`: the runs of the mended RTL and the placements between them
- `views/`: the LEF, Liberty models, SDC files and pin order handed to the top level, written by `make views` (`flow/scripts/views.tcl`) from the release run's `7_eco`
