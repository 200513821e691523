# Baselard-PCP

Baselard-PCP is the panel compensation pipeline of an RGBW OLED timing controller. It takes two RGB
pixels per cycle from the display receiver, linearizes them, splits out white, applies demura, aging
and peak-luminance gains, accumulates the stress of each 64 x 64 zone, and returns two RGBW pixels per
cycle to the transmitter. It serves a 1920 x 1080 panel at 60 Hz in sky130 at 82.5 MHz, with nine
SRAM macros and four clocks, as one flat block, `baselard_pcp`.

The block is **not signed off**. The delivered layout, whose LEF, Liberty models, SDC files and pin
order are in `views/`, is the run of 2bbcd31: `make views` of 39d6543 from an empty `build/`, whose
flow has 70 um column gaps, with the timing ECO and the views run again by 2bbcd31 from the same
routed database after a change to the ECO's clock step. `make signoff` of 060eedf on its stages
gives **SIGNOFF OPEN**: 28 checks pass, among them routing, DRC, LVS, clocks, bench, gatesim, equivalence, mutants and coverage; antennas, slack and electrical are open under their pending rows, and nothing fails outside them. Of the project's checks the floorplan, scan shift, reset and
timing-model checks pass and the clock check fails (clk_core's insertion and skew, clk_cfg's
insertion). The layout routes clean: no router violation, short or open, no DRC error and a clean
LVS with no wire on an SRAM's inner met1. Against release 1.0 (tag `v1.0`, whose RTL has the three
faults mended below) it is better on every row of the table below that release 1.0 missed: setup,
hold, slew and capacitance, routing, DRC, LVS, antennas, clock pin slew, port registers and every
clock's insertion and skew.

The flow keeps each curve table's hierarchy in synthesis, so that each table's write logic is placed
with it (`runs/mended.rst`, section Curve tables kept whole), and its column gaps are 70 um, so that
the stress banks' nets pass the demura SRAMs in the gaps (section Column gaps and repeaters).

![Routed layout of the run of 2bbcd31](runs/routed_gap70.png)

The picture is drawn by `scripts/layout_picture.py` (as `make routed-picture` runs it) from the
`7_eco` of the run of 2bbcd31. Pictures of earlier layouts and trials are kept in `runs/` with the
records that name them.

## Changes since release 1.0

Each fault below has a bench test that fails on the RTL of commit 3d070b3 (release 1.0's RTL) and
passes on the mended RTL (sign-off's `bench` in `make signoff` of 060eedf: 14 of 14 items).

| Fault | Mend | Test |
|---|---|---|
| The whole frame after an incomplete frame, or after a mid-frame stop of clk_rx with the lock held, is lost: the frame gap restarted at the abandonment and the input FIFO filled while line 0 was fetched | gaps count from the last pair read; input FIFO of 32 pairs (1dfd2e3) | `test=incomplete` (16 misses on 3d070b3) |
| The first frame after a reset of the receiver (rst_n, lock loss, standby) is dropped as BLANKING | the receiver's blanking count leaves reset full; a hold starts no gap (1dfd2e3) | `test=receiver` (20 misses on 3d070b3) |
| rst_n between clk_core edges changes a bank's select at a time unrelated to its clock, which can leave the addressed word undefined | the selects' flops clear at a clk_core edge (1dfd2e3); assertions `a_select_at_edge` in the demura fetch and the stress accumulator (5ce3050) | `test=banks`, and the deliberate fault `bank_select_async_clear`, on which test=resets, test=host and test=banks fail |
| The scan shift simulation judged the placed netlist, not the one handed off | `make check-scan` shifts the hand-off netlist that the views stage writes from `7_eco`, within `make signoff` (3c816d5) | passes on the hand-off netlist of the run of 2bbcd31 (its `7_eco`: 8 chains of 1,660 or 1,661 flops), within `make signoff` of 060eedf; fails with one link broken |

The interface page, the specification and the integration notes state the behaviour at the ports
that these changes give (commit 264380c), and the vertical blanking limit on the first frame after a
lock loss (commit d146bd3).

## Targets and results

Routed and sign-off figures come from `make signoff` of commit 060eedf on the stages of the run of
2bbcd31 (`runs/mended.rst`, section Run of 39d6543 and the clock-step mend): `signoff run` and the
project's checks in the same run (`make check-floorplan`, `check-scan`, `check-clocks`,
`check-reset`, `check-model`). Release 1.0's figures (`make signoff` of 1bb6811) follow as "release
1.0:" where they differ. RTL was frozen at commit 7409042; the changes since (1dfd2e3, 5ce3050) each
answer a failing test (section Changes since release 1.0).

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Sustained throughput | 148.5 Mpixel/s at least | 164.91 Mpixel/s | bench `test=workload`, sign-off of 060eedf | met |
| Restart test | clk_rx, clk_tx and standby stopped 8 times each, under 50,000 cycles, output equal to the model | passes on the RTL, the synthesized and the routed netlist, with `test=incomplete` and `test=receiver` for stops and resets that break a frame | sign-off `bench`, `gatesim`, sign-off of 060eedf | met in simulation |
| Reset tests | each reset alone, at its minimum length, in mid-traffic | passes | sign-off `gatesim`, sign-off of 060eedf | met in simulation |
| Reset to known outputs | no control output unknown after reset | 15 outputs known in every sample | `make check-reset`, sign-off of 060eedf | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | sign-off `mutants`, sign-off of 060eedf | met |
| Coverage | 90% of lines and branches | 99.0% of lines (1,019 of 1,029), 98.6% of branches (437 of 443) | sign-off `coverage`, sign-off of 060eedf | met |
| Cells | about 38,000 (size check: 114,000 logic cells at most) | 108,715 cells with each curve table kept whole (release 1.0: 100,043) | synthesis of the run of 2bbcd31 (`size`: 103,910 cells, buffers and ties aside, against 114,000) | below the size check; 2.9 times the plan, open |
| Starting utilization | 45% | 42.9% by the floorplan check (release 1.0: 42.9%) | `make check-floorplan`, sign-off of 060eedf | within the check's 3 points; under the target for routability (`runs/routability.rst`) |
| Outline | near 1.6:1, long side south; 5.26 mm2 at most | 3,013.46 x 1,710.88 um (5.156 mm2), 1.76:1 (release 1.0: 2,953.7 x 1,689.1 um) | floorplan of the run of 2bbcd31 | area met; the aspect is the derived one, as the SRAM rows and their 70 um column gaps set the width |
| Scan | eight chains within 10% | 8 x 1,660 or 1,661 flops, 0.06% spread; `make check-scan` shifts every chain of the hand-off netlist (the views stage's, from `7_eco`) and passes | `make check-scan`, sign-off of 060eedf | met in simulation |
| Setup at ss_100C_1v60 | 0 ns | -1.377 ns, 64 of 32,855 endpoints (TNS -24.26 ns), u_compensate s9_pix1[1] to a regamma evaluator's s2_base[8]; +0.100 ns in the ECO's own timer before its route (release 1.0: -1.804 ns) | sign-off `slack`, sign-off of 060eedf | missed |
| Hold | 0 ns with 50 ps uncertainty, ss to ff | -0.139 ns at ss (15 endpoints), -0.162 ns at tt (32) and -0.123 ns at ff (41), on scan-data pins of the degamma knot registers fed from the evaluators' s2_slope registers, the same in shift; +0.101 ns at ss in the ECO's own timer (release 1.0: -0.743, -0.533, -0.360 ns) | sign-off `slack`, sign-off of 060eedf | missed |
| Recovery and removal | met on every asynchronous reset pin | met at every corner in both modes (worst removal +0.289 ns, shift at ff) | sign-off `slack`, sign-off of 060eedf | met |
| Clock insertion | 3.5 ns, 4.0 ns for clk_cfg | at ss: clk_core 5.015 ns, clk_cfg 4.330 ns, clk_rx 3.042 ns, clk_tx 3.209 ns (release 1.0: 5.520, 4.596, 3.240, 3.547 ns) | `make check-clocks`, sign-off of 060eedf | missed on clk_core and clk_cfg |
| Clock skew | 0.6 ns per domain | at ss: clk_core 1.170 ns, clk_tx 0.262 ns, clk_rx 0.146 ns, clk_cfg 0.122 ns; at ff all within (clk_core 0.397 ns) (release 1.0: clk_core 1.572 ns at ss) | same | missed on clk_core |
| Clock pin slew | 150 ps at tt | within the limit on every register clock pin (all 19 measured items pass) (release 1.0: 160.9 ps on 33 pins) | sign-off `clocks`, sign-off of 060eedf | met |
| Port registers | 0.5 ns from their mean (1.5 ns in shift) | within the limits in func and shift (release 1.0: 0.520 ns, 1.599 ns) | sign-off `clocks`, sign-off of 060eedf | met |
| Routing | met1 to met4, no overflow, no violation | 334 overflow units at global routing; 0 router violations after the routing stage, its repair and the ECO's route; 0 rule violations, 0 shorts and no net open at sign-off (release 1.0: 728; 1,076, 847, 1,350; 1,277 rule violations and 329 shorts) | `make grt`, sign-off `routing`, sign-off of 060eedf | met at sign-off; 334 overflow units at global routing |
| Static IR drop | 3% per rail at 8 mW per SRAM | 0.079% on VDD (1.26 mV) and 0.076% on VSS (1.21 mV) at 197.8 mW (release 1.0: 0.08% at 192 mW) | sign-off `ir`, `power`, sign-off of 060eedf | met, estimate |
| LVS | clean | clean: 0 shorts, 0 opens, 0 faults at the SRAMs' edges, so no wire touches an SRAM's inner met1 (SRAMs as black boxes; release 1.0: 81 shorts and 57 wires touching an SRAM's inner met1) | sign-off `lvs`, sign-off of 060eedf | met |
| DRC | none | 0 errors (SRAMs as black boxes, density not checked; release 1.0: 211) | sign-off `drc`, sign-off of 060eedf | met |
| Antennas | none | 1,057 nets, more than the 100 that the ECO repairs (release 1.0: 1,316); four ways of repairing them tried on release 1.0's placement (`runs/closure.rst`, `runs/eco.rst`) | sign-off `antenna`, sign-off of 060eedf | missed |
| Slew and capacitance | 1 ns; the Liberty limits | slew over on 207 pins at ss (worst 2.204 ns at u_regamma/_28536_/B1) and 5 at tt, none at ff; capacitance over on 5 pins at ss (u_regamma/_28535_/Y 75.07 fF against 58.6 fF) (release 1.0: 1,075, 160, 66; 32) | sign-off `electrical`, sign-off of 060eedf | missed |
| Gate-level simulation | every bench run on the synthesized and the final netlist | all pass | sign-off `gatesim`, sign-off of 060eedf | met |
| Equivalence | final netlist equal to synthesis and to the RTL | both pass | sign-off `equiv`, `rtl`, sign-off of 060eedf | met |
| Crossings, structure | every crossing listed and clean | both pass; the first chain's end on an input FIFO word, at scan_out[0], is listed as the last chain's end is | sign-off `crossings`, `structure`, sign-off of 060eedf | met |
| Parasitics | every net extracted | passes at ss, tt and ff: no net open | sign-off `parasitics`, sign-off of 060eedf | met |
| Early sign-off | constraints and taps on the placed database | SIGNOFF PARTIAL with no failing item | `make early` (CI trial of c15be19, clean clone, empty HOME) | met |
| Timing models | each corner's model within its stated tolerance of the block | ss, tt and ff pass; worst setup +0.346 ns at cfg_awvalid (limit 0.727), hold +0.199 ns at cfg_awaddr[2] (limit 0.727), clk_core latency -0.217 ns (limit 0.364), at ss; path ends without a check or port are passed over and named | `make check-model`, sign-off of 060eedf | met |
| Deliberate faults | each caught by a check | 7 of 7, among them `bank_select_async_clear` (the assertion in pcp_stress_accum fails test=resets, seed 3) | sign-off `faults`, sign-off of 060eedf | met |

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
| `make ci` | what CI runs (`bash .ci/run`): the bench, mutants and coverage, then placement without its repairs (`PLACE_REPAIR=0`), the floorplan check, early sign-off and the reset check; 16 minutes in a clean-clone trial of c15be19, with an empty HOME |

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
- `views/`: the LEF, Liberty models, SDC files and pin order handed to the top level, written by `make views` (`flow/scripts/views.tcl`) from the `7_eco` of the run of 2bbcd31
