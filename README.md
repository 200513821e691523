# Baselard-PCP

Baselard-PCP is the panel compensation pipeline of an RGBW OLED timing controller. It takes two RGB
pixels per cycle from the display receiver, linearizes them, splits out white, applies demura, aging
and peak-luminance gains, accumulates the stress of each 64 x 64 zone, and returns two RGBW pixels per
cycle to the transmitter. It serves a 1920 x 1080 panel at 60 Hz in sky130 at 82.5 MHz, with nine
SRAM macros and four clocks, as one flat block, `baselard_pcp`.

The block is **not signed off**. The last full sign-off ran on commit ce86593: one `make signoff`
on a clean checkout rebuilt it from the RTL to the GDS in 150.5 minutes, with a routed layout free of
router violations that passes DRC and LVS, but with setup missed by 2.143 ns at ss, hold and removal
missed in the shift mode, clock insertion and skew over their limits, slew over its limit on 10,471
pins and 1,034 nets breaking the antenna rule (`runs/signoff.rst`).

Since then the RTL has changed twice, with a sign-off report as the reason: the curve tables moved
from clk_cfg to clk_core behind phase-qualified clock gates, and the carry-save trees were trimmed
to their live columns, which took the netlist from 116,669 to 100,043 cells. The flow now estimates
wires with values fitted to sign-off's extraction (`runs/correlation.rst`), builds all of clk_core's
tree itself (`runs/clock_tree.rst`), delays clk_rx and clk_tx to clk_core's insertion for the shift
mode, repairs antennas at global routing and feeds the timing ECO into the sign-off chain. The first
run of this netlist on its smaller derived outline overflowed at global routing (`runs/closure.rst`).
Narrower channels in the macro stack and three placement screens over the congested regions
(`runs/routability.rst`) took a global route of 15 iterations to 3,891 overflow units in the run of commit
15022de, and that run was still in detailed routing when this README was written, so **no layout of
the current commit has been routed**, and the routed and sign-off figures below are those of
ce86593 and its earlier netlist.

![Routed design of commit ce86593](runs/routed.png)

The placement of the run of commit 15022de, with the narrower channels and the screened regions, is
`runs/placed.png`.

## Targets and results

Routed and sign-off figures come from `make signoff` on a clean checkout of commit ce86593
(database `6_2_route`, `runs/signoff.rst`), on the netlist before the two RTL changes. The
functional hold and the slew and capacitance figures come from `signoff run --only
electrical,sdc,exceptions,constrained,slack` on the same layout with the later constraints (the
bound on the clk_rx to clk_cfg scan link and the SRAM input entry). Cells, outline, scan and the tree
stage's clock figures are those of the current netlist, from the run of commit f2b48ba
(`runs/closure.rst`, `runs/clock_tree.rst`).
Bench, mutant and coverage figures come from the `signoff` runs on the content of commit 484ad9f. RTL is frozen at
commit 7409042: later RTL changes need a reason from a report, a review or a failing test.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Sustained throughput | 148.5 Mpixel/s at least | 164.91 Mpixel/s | bench `test=workload` | met |
| Restart test | clk_rx, clk_tx and standby stopped 8 times each, under 50,000 cycles, output equal to the model | passes | bench `test=restart`, two seeds | met in RTL simulation |
| Reset tests | each reset alone, at its minimum length, in mid-traffic | passes | bench `test=resets` | met in RTL simulation |
| Reset to known outputs | no control output unknown after reset | 15 outputs known in every sample | `make check-reset`, synthesized netlist | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 (484ad9f) | `make bench` | met |
| Coverage | 90% of lines and branches | 99.03% lines, 98.64% branches (484ad9f) | `make bench` | met |
| Cells | about 38,000 (size check: 114,000 logic cells at most) | 100,043 cells | synthesis of 7409042 | below the size check; 2.6 times the plan, open |
| Starting utilization | 45% | 45.0% at the floorplan (CI trial of a1255c9) | `make check-floorplan` | met |
| Outline | near 1.6:1, long side south; 5.26 mm2 at most | 2,953.7 x 1,653.8 um (4.885 mm2), 1.79:1, logic band 730.8 um | floorplan, CI trial of a1255c9 | area met; the aspect is the derived one, as the SRAM rows set the width |
| Scan | eight chains within 10% | 8 x 1,533 or 1,534 flops, 0.07% spread, 3 lockup latches (CI trial of a1255c9); shift simulation passed through every chain on ce86593 | `make check-floorplan`, `make check-scan` | met |
| Setup at ss_100C_1v60 | 0 ns | -2.143 ns, 198 of 30,357 endpoints | sign-off `slack`, extracted | missed |
| Hold at ff_n40C_1v95 | 0 ns with 50 ps uncertainty | -0.182 ns on 2 scan inputs (-0.594 ns at ss on 6); shift mode -2.330 ns at ss on 82 paths between domains, output hold -1.554 ns | sign-off `slack`, extracted | missed |
| Recovery and removal | met on every asynchronous reset pin | met in func at every corner; removal -0.657 ns in shift at ss on 2 pins (rst_n into the clk_cfg reset synchronizer) | sign-off `slack` | missed in shift |
| Clock insertion | 3.5 ns, 4.0 ns for clk_cfg | tree stage of f2b48ba at ss: clk_core 4.052 ns, clk_cfg 3.900 ns, clk_rx 3.585 ns, clk_tx 3.405 ns (ce86593 routed: clk_core 5.112 ns, clk_cfg 5.655 ns) | `scripts/clock_check.tcl` on `4_cts`, fitted wire values | missed on clk_core and, by 0.085 ns, clk_rx |
| Clock skew | 0.6 ns per domain | tree stage of f2b48ba: clk_core 0.227 ns at ss and 0.097 ns at ff, the others 0.252 ns or less (ce86593 routed: clk_core 1.484 ns) | `scripts/clock_check.tcl` on `4_cts`, fitted wire values | met at the tree stage |
| Routing | met1 to met4, no overflow, no violation | ce86593: no overflow, no router violation; 15022de: 3,891 overflow units after a 15-iteration global route, detailed routing not finished at this writing | `make repair`, sign-off `routing`; `runs/closure.rst` | missed on the current netlist |
| Static IR drop | 3% per rail at 8 mW per SRAM | 0.08% on VDD and on VSS at 186.9 mW, fed at the 65 met5 pin shapes of each | sign-off `ir`, `power` | met, estimate |
| LVS | clean | clean (SRAMs as black boxes) | sign-off `lvs` | met |
| DRC | none | clean (SRAMs as black boxes, density not checked) | sign-off `drc` | met |
| Antennas | none | 1,034 nets, 1,265 pins | sign-off `antenna`, `check_antennas` | missed |
| Timing model against the block | every port within 3% of its clock's period | fails at every corner on the ce86593 views: no wire delay in those models (now fixed in `views.tcl`), and no arcs for the clk_cfg domain | `make check-model` | missed |
| Gate-level simulation | every bench run on the synthesized and the final netlist | all pass, from three random starts and all ones | sign-off `gatesim` | met |
| Equivalence | final netlist equal to synthesis and to the RTL | both pass (8 of 39,064 RTL points on random runs) | sign-off `equiv`, `rtl` | met |
| Crossings, structure | every crossing listed and clean | pass | sign-off `crossings`, `structure` | met |
| Early sign-off | constraints and taps on the placed database | SIGNOFF PARTIAL with no failing item | `make early` (CI trial of a1255c9) | met |
| Deliberate faults | each caught by a check | 3 of 5 caught by sign-off's `faults` on 7409042; the bench of 484ad9f also fails on the one-sample lock filter and the early standby acknowledge in copies, not yet confirmed by `faults`; the Liberty model without an arc fails `scripts/model_check`, which also fails on clean views | sign-off `faults`, bench runs in copies | open, listed in `signoff/pending` |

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
| `make cts`, `make grt`, `make route`, `make gds` | clock trees, global routing, detailed routing, GDS |
| `make eco` | timing ECO on the routed layout: sign-off extraction, repair in three sessions (func at ss, func at ff, shift) on sign-off's parasitics, then rerouting of the changed nets and antenna diodes; its `7_eco` database is what the GDS, the views, the clock check and sign-off take |
| `make views` | LEF, Liberty, SPEF (calibre rules, as sign-off extracts) for each corner, netlist, SDC and pin order from the ECO's database |
| `make check-floorplan` | utilization, keep-outs, orientations, pins, layers and scan chain balance |
| `make check-scan`, `make check-clocks`, `make check-reset` | scan shift simulation, skew and insertion, four-state reset simulation |
| `make check-model` | each corner's Liberty model at a one-instance top against the routed netlist with its SPEF, port by port |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything from a clean checkout to GDS and views, the project's checks and the full sign-off |
| `make ci` | what CI runs (`bash .ci/run`): the bench, mutants and coverage, then placement without its repairs (`PLACE_REPAIR=0`), the floorplan check, early sign-off and the reset check; 13 minutes in a clean-clone trial of 15022de |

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
- `runs/index.rst`: the table of runs and their records
