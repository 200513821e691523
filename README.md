# Baselard-PCP

Baselard-PCP is the panel compensation pipeline of an RGBW OLED timing controller. It takes two RGB
pixels per cycle from the display receiver, linearizes them, splits out white, applies demura, aging
and peak-luminance gains, accumulates the stress of each 64 x 64 zone, and returns two RGBW pixels per
cycle to the transmitter. It serves a 1920 x 1080 panel at 60 Hz in sky130 at 82.5 MHz, with nine
SRAM macros and four clocks, as one flat block, `baselard_pcp`.

The block is **not signed off**. The delivered layout, whose LEF, Liberty models, SDC files and pin
order are in `views/`, is the run of 767eb03 (`make views` of a clean clone of a3f7fbf, whose stage
inputs are those of 767eb03), and `make signoff` of 5ad856d on its stages gives **SIGNOFF FAIL**:
24 checks pass; routing, antennas, DRC, LVS, slack and electrical are open under their pending rows;
and `clocks` failed only on its own pending row, under which nothing failed any more. That row is
taken out, and `signoff run --only clocks` on the same stages then passes (19 of 19 items), so the
verdict at this commit on these stages is expected to be SIGNOFF OPEN; a whole `make signoff` has
not been run at this commit. Of the project's checks the floorplan, scan shift, reset and timing-model checks pass and
the clock check fails (clk_core's insertion and skew, clk_cfg's and clk_tx's insertion). Against
release 1.0 (tag `v1.0`, whose RTL has the three faults mended below) this layout is better on
setup, hold, slew, routing rule violations, antennas, DRC, LVS shorts and clk_core's and clk_cfg's
insertion, and sign-off's clock check now passes; it is worse on the wires touching an SRAM's inner
met1 (923 against 57) and on clk_tx's insertion (3.567 against 3.547 ns). Those wires are of nets that the
global route put over the demura SRAMs because the 50 um column gaps lack the capacity to carry the
stress banks' nets past them; with 70 um gaps a global route overflows by 334 units against 981,
with 20 report entries over the macros against 542 (probe V1, `runs/mended.rst`, section Column
gaps and repeaters), but that floorplan has not been routed in detail or signed off.

The flow keeps each curve table's hierarchy in synthesis, so that each table's write logic is placed
with it (`runs/mended.rst`, section Curve tables kept whole).

![Routed layout of the run of 767eb03](runs/routed_tables.png)

The picture is drawn by `scripts/layout_picture.py` (as `make routed-picture` runs it) from the
`7_eco` of the run of 767eb03. Pictures of earlier layouts and trials are kept in `runs/` with the
records that name them.

## Changes since release 1.0

Each fault below has a bench test that fails on the RTL of commit 3d070b3 (release 1.0's RTL) and
passes on the mended RTL (sign-off's `bench` in `make signoff` of 5ad856d: 14 of 14 items).

| Fault | Mend | Test |
|---|---|---|
| The whole frame after an incomplete frame, or after a mid-frame stop of clk_rx with the lock held, is lost: the frame gap restarted at the abandonment and the input FIFO filled while line 0 was fetched | gaps count from the last pair read; input FIFO of 32 pairs (1dfd2e3) | `test=incomplete` (16 misses on 3d070b3) |
| The first frame after a reset of the receiver (rst_n, lock loss, standby) is dropped as BLANKING | the receiver's blanking count leaves reset full; a hold starts no gap (1dfd2e3) | `test=receiver` (20 misses on 3d070b3) |
| rst_n between clk_core edges changes a bank's select at a time unrelated to its clock, which can leave the addressed word undefined | the selects' flops clear at a clk_core edge (1dfd2e3); assertions `a_select_at_edge` in the demura fetch and the stress accumulator (5ce3050) | `test=banks`, and the deliberate fault `bank_select_async_clear`, on which test=resets, test=host and test=banks fail |
| The scan shift simulation judged the placed netlist, not the one handed off | `make check-scan` shifts the hand-off netlist that the views stage writes from `7_eco`, within `make signoff` (3c816d5) | passes on the hand-off netlist of the run of 767eb03 (its `7_eco`: 8 chains of 1,660 or 1,661 flops), within `make signoff` of 5ad856d; fails with one link broken |

The interface page, the specification and the integration notes state the behaviour at the ports
that these changes give (commit 264380c), and the vertical blanking limit on the first frame after a
lock loss (commit d146bd3).

## Targets and results

Routed and sign-off figures come from `make signoff` of commit 5ad856d on the stages of the run of
767eb03 (`runs/mended.rst`, section Run of 767eb03 and its sign-off): `signoff run` and the
project's checks in the same run (`make check-floorplan`, `check-scan`, `check-clocks`,
`check-reset`, `check-model`). Release 1.0's figures (`make signoff` of 1bb6811) follow as "release 1.0:" where they differ. RTL was frozen at commit
7409042; the changes since (1dfd2e3, 5ce3050) each answer a failing test (section Changes since
release 1.0).

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Sustained throughput | 148.5 Mpixel/s at least | 164.91 Mpixel/s | bench `test=workload`, sign-off of 5ad856d | met |
| Restart test | clk_rx, clk_tx and standby stopped 8 times each, under 50,000 cycles, output equal to the model | passes on the RTL, the synthesized and the routed netlist, with `test=incomplete` and `test=receiver` for stops and resets that break a frame | sign-off `bench`, `gatesim`, sign-off of 5ad856d | met in simulation |
| Reset tests | each reset alone, at its minimum length, in mid-traffic | passes | sign-off `gatesim`, sign-off of 5ad856d | met in simulation |
| Reset to known outputs | no control output unknown after reset | 15 outputs known in every sample | `make check-reset`, sign-off of 5ad856d | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | sign-off `mutants`, sign-off of 5ad856d | met |
| Coverage | 90% of lines and branches | 99.0% of lines (1,019 of 1,029), 98.6% of branches (437 of 443) | sign-off `coverage`, sign-off of 5ad856d | met |
| Cells | about 38,000 (size check: 114,000 logic cells at most) | 108,715 cells with each curve table kept whole (release 1.0: 100,043) | synthesis of the run of 767eb03 | below the size check; 2.9 times the plan, open |
| Starting utilization | 45% | 43.1% by the floorplan check (release 1.0: 42.9%) | `make check-floorplan`, sign-off of 5ad856d | within the check's 3 points; under the target for routability (`runs/routability.rst`) |
| Outline | near 1.6:1, long side south; 5.26 mm2 at most | 2,953.66 x 1,743.52 um (5.150 mm2), 1.69:1 (release 1.0: 2,953.7 x 1,689.1 um) | floorplan of the run of 767eb03 | area met; the aspect is the derived one, as the SRAM rows set the width |
| Scan | eight chains within 10% | 8 x 1,660 or 1,661 flops, 0.06% spread; `make check-scan` shifts every chain of the hand-off netlist (the views stage's, from `7_eco`) and passes | `make check-scan`, sign-off of 5ad856d | met in simulation |
| Setup at ss_100C_1v60 | 0 ns | -1.242 ns, 51 of 32,855 endpoints (TNS -21.1 ns), u_compensate to a regamma evaluator; +0.051 ns in the ECO's own timer before its route (release 1.0: -1.804 ns) | sign-off `slack`, sign-off of 5ad856d | missed |
| Hold | 0 ns with 50 ps uncertainty, ss to ff | met at ss; -0.090 ns at tt (28 endpoints) and -0.095 ns at ff (45), on scan-data pins fed from the regamma knot registers, the same in shift, where cfg_bresp[1]'s output hold misses by 0.013 ns at ff; +0.130 ns at ss in the ECO's own timer (release 1.0: -0.743, -0.533, -0.360 ns) | sign-off `slack`, sign-off of 5ad856d | missed |
| Recovery and removal | met on every asynchronous reset pin | met at every corner in both modes | sign-off `slack`, sign-off of 5ad856d | met |
| Clock insertion | 3.5 ns, 4.0 ns for clk_cfg | at ss: clk_core 4.812 ns, clk_cfg 4.103 ns, clk_rx 3.260 ns, clk_tx 3.567 ns (release 1.0: 5.520, 4.596, 3.240, 3.547 ns) | `make check-clocks`, sign-off of 5ad856d | missed on clk_core, clk_cfg and clk_tx |
| Clock skew | 0.6 ns per domain | at ss: clk_core 1.135 ns, clk_tx 0.512 ns, clk_rx 0.203 ns, clk_cfg 0.071 ns; at ff all within (clk_core 0.428 ns) (release 1.0: clk_core 1.572 ns at ss) | same | missed on clk_core |
| Clock pin slew | 150 ps at tt | within the limit on every register clock pin (release 1.0: 160.9 ps on 33 pins) | sign-off `clocks` (all 19 measured items), sign-off of 5ad856d | met |
| Port registers | 0.5 ns from their mean (1.5 ns in shift) | within the limits in func and shift (release 1.0: 0.520 ns, 1.599 ns) | sign-off `clocks` (all 19 measured items), sign-off of 5ad856d | met |
| Routing | met1 to met4, no overflow, no violation | 981 overflow units at global routing; router violations 263 after the routing stage, 261 after its repair, 180 after the ECO's route; 190 rule violations and 15 shorts at sign-off, 189 of the 190 on u_stress nets across two demura SRAMs, no net open (release 1.0: 728; 1,076, 847, 1,350; 1,277 and 329) | `make grt`, sign-off `routing`, sign-off of 5ad856d | missed |
| Static IR drop | 3% per rail at 8 mW per SRAM | 0.079% on VDD and on VSS (1.26 mV) at 197.3 mW (release 1.0: 0.08% at 192 mW) | sign-off `ir`, `power`, sign-off of 5ad856d | met, estimate |
| LVS | clean | 3 shorts (one of them joins VDD and VSS through a net at _39_) and 923 wires touching an SRAM's inner met1, where the u_stress nets cross the demura SRAMs; no open (SRAMs as black boxes; release 1.0: 81 and 57) | sign-off `lvs`, sign-off of 5ad856d | missed |
| DRC | none | 61 errors: 29 m1.2, 28 m2.2, 2 m4.2, one m1.1 and one m2.7, all over the row of demura SRAMs, where the u_stress nets cross them (SRAMs as black boxes, density not checked; release 1.0: 211) | sign-off `drc`, sign-off of 5ad856d | missed |
| Antennas | none | 1,142 nets, more than the 100 that the ECO repairs (release 1.0: 1,316); four ways of repairing them tried on release 1.0's placement (`runs/closure.rst`, `runs/eco.rst`) | sign-off `antenna`, sign-off of 5ad856d | missed |
| Slew and capacitance | 1 ns; the Liberty limits | slew over on 205 pins at ss (worst 3.225 ns at u_reset_tx/wire6620/A), 23 at tt, 3 at ff; capacitance over on 6 pins at ss and 1 at tt (release 1.0: 1,075, 160, 66; 32) | sign-off `electrical`, sign-off of 5ad856d | missed |
| Gate-level simulation | every bench run on the synthesized and the final netlist | all pass | sign-off `gatesim`, sign-off of 5ad856d | met |
| Equivalence | final netlist equal to synthesis and to the RTL | both pass | sign-off `equiv`, `rtl`, sign-off of 5ad856d | met |
| Crossings, structure | every crossing listed and clean | both pass; the first chain's end on an input FIFO word, at scan_out[0], is listed as the last chain's end is | sign-off `crossings`, `structure`, sign-off of 5ad856d | met |
| Parasitics | every net extracted | passes at ss, tt and ff: no net open | sign-off `parasitics`, sign-off of 5ad856d | met |
| Early sign-off | constraints and taps on the placed database | SIGNOFF PARTIAL with no failing item | `make early` (CI trial of c15be19, clean clone, empty HOME) | met |
| Timing models | each corner's model within its stated tolerance of the block | ss, tt and ff pass; worst setup +0.376 ns at cfg_awvalid (limit 0.727), hold +0.200 ns at rx_pixel0[16] (limit 0.404), clk_core latency -0.212 ns (limit 0.364), at ss; path ends without a check or port are passed over and named | `make check-model`, sign-off of 5ad856d | met |
| Deliberate faults | each caught by a check | 7 of 7, among them `bank_select_async_clear` (the assertion in pcp_stress_accum fails test=resets, seed 3) | sign-off `faults`, sign-off of 5ad856d | met |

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
- `views/`: the LEF, Liberty models, SDC files and pin order handed to the top level, written by `make views` (`flow/scripts/views.tcl`) from the `7_eco` of the run of 767eb03
